# ------------------------------------------------------------------
# func.sdc
# Functional mode constraints of pushkar_tdb
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set core_period 7.692

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk   -period  78.125 [get_ports rx_clk]
create_clock -name ring_clk -period 100.000 [get_ports ring_clk]

set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -setup 2.344 [get_clocks rx_clk]
set_clock_uncertainty -setup 3.000 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.050 [all_clocks]

# Ideal until the tree is built, then propagated
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan shift and the reset synchronizer bypass are off in functional operation.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# scan_in reaches only the scan data pins of the chains' first flops and is static outside test,
# so it is held rather than timed as an asynchronous input.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.015                         [all_outputs]
set_max_fanout   8                             [current_design]

# Data pins stay below the library's next-to-last slew point of 1.263 ns,
# so no delay is read off the coarse last step of its tables.
set_max_transition -data_path 1.25 [all_clocks]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# rx_clk: stave stream, scan chains 5 and 6
# ------------------------------------------------------------------

set outside   [at_mean_arrival rx_clk]
set staves    [get_ports {stave_valid stave_first stave_data[*]}]
set_input_delay  {*}$outside -max 31.0 $staves
set_input_delay  {*}$outside -min  0.0 $staves

# scan_out is read only in shift. Here each one keeps the 40% of its chain's period that it has in
# shift, so that the port stays constrained without an exception (chains 5 and 6 here, the rest
# below).
set_output_delay {*}$outside -max 31.25 [get_ports {scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min   0.0 [get_ports {scan_out[5] scan_out[6]}]

# ------------------------------------------------------------------
# ring_clk: register ring, scan chain 7
# ------------------------------------------------------------------

set outside   [at_mean_arrival ring_clk]
set ring_in   [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out  [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$outside -max 50.0 $ring_in
set_input_delay  {*}$outside -min  0.0 $ring_in
set_output_delay {*}$outside -max 50.0 $ring_out
set_output_delay {*}$outside -min  0.0 $ring_out

set_output_delay {*}$outside -max  40.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min   0.0 [get_ports {scan_out[7]}]

# ------------------------------------------------------------------
# core_clk: beam stream, ping requests, sector fires, scan chains 0 to 4
# ------------------------------------------------------------------

set outside   [at_mean_arrival core_clk]
set beams     [get_ports {beam_valid beam_first beam_data[*]}]
set ping_in   [get_ports {ping_valid ping_data[*]}]
set ping_out  [get_ports {ping_ready sector_fire[*]}]
set_input_delay  {*}$outside -max  3.4 [get_ports beam_ready]
set_input_delay  {*}$outside -min  0.0 [get_ports beam_ready]
set_output_delay {*}$outside -max  3.8 $beams
set_output_delay {*}$outside -min  0.0 $beams

set_input_delay  {*}$outside -max  4.6 $ping_in
set_input_delay  {*}$outside -min  0.0 $ping_in
set_output_delay {*}$outside -max  4.6 $ping_out
set_output_delay {*}$outside -min  0.0 $ping_out

set_output_delay {*}$outside -max 3.077 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$outside -min   0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# ------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------

# The reset pins are asynchronous to every clock. Assertion clears a domain at once and release is
# retimed by its reset synchronizer, so each pin is held to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n ring_rst_n}]
# Release is retimed by the synchronizer, so removal at its first stage needs no margin.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n ring_rst_n}]

# ------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------

# core to rx and ring: synchronized levels and toggles, with the read data that an acknowledge
# qualifies. One core period keeps every bit of a held word ahead of its qualifier.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rx_clk ring_clk}]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rx_clk ring_clk}]

# rx and ring to core: the Gray snapshot count, window-full and in-reset levels, and the ring's
# request toggle with its held address and data. One core period keeps the Gray bits within a
# core cycle of each other at the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {rx_clk ring_clk}] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks {rx_clk ring_clk}] -to [get_clocks core_clk]

# rx and ring between themselves: request and acknowledge toggles, held words and in-reset levels,
# bounded by one period of the faster of the two (rx_clk).
set_max_delay 78.125 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks ring_clk]
# Same bound in the other direction.
set_max_delay 78.125 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks rx_clk]
# Same in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks rx_clk]
