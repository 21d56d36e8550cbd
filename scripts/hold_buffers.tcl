# ------------------------------------------------------------------
# hold_buffers.tcl
# Hold buffer area against the standard-cell area
# ------------------------------------------------------------------

set area_limit 0.08

# Hold cells by the names that add them: the repair's hold buffers
# (hold1234), and the delay cells that flow/scan_ports.tcl puts at the
# scan inputs, which no repair sees.
set hold_names {
  repair        {^hold[0-9]+$}
  {scan inputs} {^scan_in_delay_[0-9]+$}
}

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)

# A case under tests/cases may change the layout before the count.
if { [info exists ::env(HOLD_CASE)] && $::env(HOLD_CASE) ne "" } {
  source $::env(HOLD_CASE)
}

# ------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Standard cells are every placed instance that is neither a macro,
# fill nor a tap.
set cell_area  0.0
set cell_count 0
set hold_area  [dict create]
set hold_count [dict create]
foreach { source pattern } $hold_names {
  dict set hold_area  $source 0.0
  dict set hold_count $source 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$inst isPlaced] || [$master getType] eq "BLOCK" || [$master isFiller] ||
       [$master getType] in { CORE_SPACER CORE_WELLTAP } } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($units * $units) }]
  set cell_area [expr { $cell_area + $area }]
  incr cell_count
  foreach { source pattern } $hold_names {
    if { [regexp $pattern [$inst getName]] } {
      dict set hold_area  $source [expr { [dict get $hold_area $source] + $area }]
      dict incr hold_count $source
    }
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set total_area  [tcl::mathop::+ {*}[dict values $hold_area]]
set total_count [tcl::mathop::+ {*}[dict values $hold_count]]
set share [expr { $cell_area > 0 ? $total_area / $cell_area : 1.0 }]

set lines {}
lappend lines [format "%-22s %7d cells %12.1f um2" "standard cells" $cell_count $cell_area]
foreach { source pattern } $hold_names {
  lappend lines [format "%-22s %7d cells %12.1f um2" "hold, $source" [dict get $hold_count $source] \
                   [dict get $hold_area $source]]
}
lappend lines [format "%-22s %7d cells %12.1f um2  %.2f%% of standard cells" "hold, all" $total_count $total_area \
                 [expr { 100 * $share }]]

# The SRAM inputs ask up to 1.03 ns of hold, so the repair always adds
# buffers. Finding none means that its names have changed.
if { [dict get $hold_count repair] == 0 } {
  set verdict [list FAIL "no instance is named as the hold repair names its buffers"]
} elseif { $share > $area_limit } {
  set verdict [list FAIL [format "hold buffers take %.2f%% of the standard-cell area, over %.0f%%" \
                            [expr { 100 * $share }] [expr { 100 * $area_limit }]]]
} else {
  set verdict [list PASS [format "hold buffers take %.2f%% of the standard-cell area, at most %.0f%%" \
                            [expr { 100 * $share }] [expr { 100 * $area_limit }]]]
}
lappend lines "" [join $verdict "  "]

set report [open $::env(HOLD_REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if { [lindex $verdict 0] eq "FAIL" } {
  exit 1
}
