# ------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of pushkar_tdb
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The tester drives the three clock pins in phase from one source, so every path between the
# domains is timed for setup and hold, with no crossing exceptions.
set shift_period 40.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name rx_clk   -period $shift_period [get_ports rx_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 1.200 [all_clocks]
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

# Shift: every scan flop takes its scan input, every clock gate is open, and the reset pins reach
# the flops directly past their synchronizers.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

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
set_input_delay  {*}$outside -max [expr {0.40 * $shift_period}] $staves
set_input_delay  {*}$outside -min 0.0                           $staves

set chain_in  [get_ports {scan_in[5] scan_in[6]}]
set chain_out [get_ports {scan_out[5] scan_out[6]}]
set_input_delay  {*}$outside -max [expr {0.40 * $shift_period}] $chain_in
set_input_delay  {*}$outside -min 0.0                           $chain_in
set_output_delay {*}$outside -max [expr {0.40 * $shift_period}] $chain_out
set_output_delay {*}$outside -min 0.0                           $chain_out

# ------------------------------------------------------------------
# ring_clk: register ring, scan chain 7
# ------------------------------------------------------------------

set outside   [at_mean_arrival ring_clk]
set ring_in   [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out  [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$outside -max [expr {0.50 * $shift_period}] $ring_in
set_input_delay  {*}$outside -min 0.0                           $ring_in
set_output_delay {*}$outside -max [expr {0.50 * $shift_period}] $ring_out
set_output_delay {*}$outside -min 0.0                           $ring_out

set_input_delay  {*}$outside -max [expr {0.40 * $shift_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$outside -min 0.0                           [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max [expr {0.40 * $shift_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0                           [get_ports {scan_out[7]}]

# ------------------------------------------------------------------
# core_clk: beam stream, ping requests, sector fires
# ------------------------------------------------------------------

set outside   [at_mean_arrival core_clk]
set beams     [get_ports {beam_valid beam_first beam_data[*]}]
set ping_in   [get_ports {ping_valid ping_data[*]}]
set ping_out  [get_ports {ping_ready sector_fire[*]}]
set_input_delay  {*}$outside -max [expr {0.40 * $shift_period}] [get_ports beam_ready]
set_input_delay  {*}$outside -min 0.0                           [get_ports beam_ready]
set_output_delay {*}$outside -max [expr {0.45 * $shift_period}] $beams
set_output_delay {*}$outside -min 0.0                           $beams

set_input_delay  {*}$outside -max [expr {0.54 * $shift_period}] $ping_in
set_input_delay  {*}$outside -min 0.0                           $ping_in
set_output_delay {*}$outside -max [expr {0.54 * $shift_period}] $ping_out
set_output_delay {*}$outside -min 0.0                           $ping_out

# ------------------------------------------------------------------
# core_clk: scan chains 0 to 4
# ------------------------------------------------------------------

# The tester has 40% of the shift period at each end of a chain. Each chain lies in one domain
# and is timed against its own clock (chains 5 to 7 above).
set chain_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay  {*}$outside -max [expr {0.40 * $shift_period}] $chain_in
set_input_delay  {*}$outside -min 0.0                           $chain_in
set_output_delay {*}$outside -max [expr {0.40 * $shift_period}] $chain_out
set_output_delay {*}$outside -min 0.0                           $chain_out

# ------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------

# Past the bypass, each reset pin reaches every flop of its domain. It is asynchronous to the
# tester's clock, so it is held to one shift period from the pin and has no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n ring_rst_n}]
# Assertion and release are not timed against a clock edge, so removal has no meaning here.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n ring_rst_n}]
