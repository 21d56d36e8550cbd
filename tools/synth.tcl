# ------------------------------------------------------------------
# synth.tcl
# Synthesis of the flat block netlist
# ------------------------------------------------------------------

set top     $::env(DESIGN_NAME)
set out     $::env(SYNTH_DIR)
set threads $::env(NUM_CORES)
file mkdir $out

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Scan flops are swapped in after the floorplan, so synthesis maps to
# plain flops only. Latches and delay cells are barred here, and hold
# repair in layout may still use the delay cells.
set dont_use {
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
}

set_thread_count $threads
read_liberty -dont_use $dont_use {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_WIRE_RC)

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer sg13g2_buf_1

# ------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------

# Registers keep their names, polarity and count as written, so that
# equivalence and the sign-off register checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

# Units stay apart only by name: logic is still optimised across them.
set_keep_hierarchy -all -across

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

read_rtl -top $top -unit_per_file -ignore_assertions {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# The RTL's clock gates stay as instantiated, also one whose enable
# synthesis could prove constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]

# Room for the scan flops that replace every register after the
# floorplan, about 0.2 ns on each path at the slow corner.
set_layout_estimate -figures {derate 0.05}

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------

synthesize -goal speed -effort high -stages $out/stages

write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/timing.txt
report_wns > $out/wns.txt
report_tns >> $out/wns.txt

# ------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------

# Cells count under the first level of their path, such as u_filter
# or g_lane[0].u_lane, written with the netlist's dots. Cells of the
# top itself have no level. Buffers are counted apart, since the flow
# removes them before placement.
set units [dict create]
foreach cell [get_cells *] {
  set name [string map {/ .} [get_full_name $cell]]
  set unit "(top)"
  if { [regexp {^(g_\w+\[\d+\]\.u_\w+|u_\w+)\.} $name -> level] } {
    set unit $level
  }
  if { ![dict exists $units $unit] } {
    dict set units $unit {0 0 0.0}
  }
  lassign [dict get $units $unit] cells buffers area
  incr cells
  if { [get_property $cell is_buffer] } {
    incr buffers
  }
  set area [expr { $area + [get_property $cell area] }]
  dict set units $unit [list $cells $buffers $area]
}

set report [open $out/units.txt w]
puts $report [format "%-18s %8s %8s %12s" unit cells buffers "area (um2)"]
set total {0 0 0.0}
foreach unit [lsort -dictionary [dict keys $units]] {
  lassign [dict get $units $unit] cells buffers area
  puts $report [format "%-18s %8d %8d %12.0f" $unit $cells $buffers $area]
  set total [list [expr { [lindex $total 0] + $cells }] [expr { [lindex $total 1] + $buffers }] \
                  [expr { [lindex $total 2] + $area }]]
}
puts $report [format "%-18s %8d %8d %12.0f" total {*}$total]
close $report
