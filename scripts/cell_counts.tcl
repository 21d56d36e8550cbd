# ------------------------------------------------------------------
# cell_counts.tcl
# Placed cells by class against the size bound
# ------------------------------------------------------------------

# Bound of the four-lane derivative, spares apart: its first synthesis
# (41,926 cells) times release 1.4's ratio of placed to synthesized
# cells (36,164 to 30,837) is about 49,200.
set cell_limit 50000

# Classes in the order they are tried, each by instance name, master
# name or both, where an empty pattern matches any. Spare cells come
# first, since their groups hold tie cells as well. Synthesis names
# its cells by hierarchy (u_, g_) or by number alone at the top level.
set synthesis {^(u_|g_|_[0-9]+_$)}
set port_buffers {^(input|output)[0-9]+$|^scan_(in|out)_buffer_[0-9]+$|^scan_mode_(buffer|repeater)[0-9]+$|^scan_en_buffer[0-9]*$}
set classes [list \
  {spare cells}         {^spare_}                                               {} \
  {tie cells}           {}                                                      {^sg13g2_tie(lo|hi)$} \
  {antenna cells}       {}                                                      {^sg13g2_antennanp$} \
  {clock tree buffers}  {^clkbuf_|_root_delay[0-9]+$|^bank_read_clk_}           {} \
  {hold buffers}        {^hold[0-9]+$}                                          {} \
  {repair cells}        {^(rebuffer|fanout|load_slew|max_cap|remap)[0-9]+$}     {} \
  {port buffers}        $port_buffers                                           {} \
  flops                 $synthesis                                              {^sg13g2_s?df} \
  {clock gates}         $synthesis                                              {^sg13g2_s?lgcp_} \
  {function logic}      $synthesis                                              {} \
]

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# Report and verdict, printed as well
proc finish { lines verdict } {
  lappend lines "" [join $verdict "  "]
  set report [open $::env(COUNT_REPORT) w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
  if { [lindex $verdict 0] eq "FAIL" } {
    exit 1
  }
}

if { [catch {
  foreach lef $::env(COUNT_LEFS) {
    read_lef $lef
  }
  read_def $::env(COUNT_DEF)
} message] } {
  finish {} [list FAIL "$::env(COUNT_DEF) could not be read ([string trim $message])"]
}
set block [ord::get_db_block]
if { $block eq "NULL" || [llength [$block getInsts]] == 0 } {
  finish {} [list FAIL "$::env(COUNT_DEF) holds no instance"]
}

# A case under tests/cases may change the layout before the count.
if { [info exists ::env(COUNT_CASE)] && $::env(COUNT_CASE) ne "" } {
  source $::env(COUNT_CASE)
}

# ------------------------------------------------------------------
# Count
# ------------------------------------------------------------------

set units [$block getDbUnitsPerMicron]

# A cell counts as the sign-off command's placed_cells counts it, as an
# instance of a CORE master with a signal pin, placed or not. Fill,
# decap and tap cells have only supply pins and are left out.
set counted_masters [dict create]
proc counted { master } {
  if { ![dict exists $::counted_masters $master] } {
    set signal 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni { POWER GROUND } } {
        set signal 1
      }
    }
    dict set ::counted_masters $master [expr { $signal && [string match CORE* [$master getType]] }]
  }
  return [dict get $::counted_masters $master]
}

set count [dict create]
set area  [dict create]
foreach { class names masters } $classes {
  dict set count $class 0
  dict set area  $class 0.0
}
set unclassed  {}
set left_out   0
set macros     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    incr macros
    continue
  }
  if { ![counted $master] } {
    incr left_out
    continue
  }
  set name      [$inst getName]
  set cell_name [$master getName]
  set found     ""
  foreach { class names masters } $classes {
    if { ($names eq "" || [regexp $names $name]) && ($masters eq "" || [regexp $masters $cell_name]) } {
      set found $class
      break
    }
  }
  if { $found eq "" } {
    lappend unclassed "$name ($cell_name)"
    continue
  }
  dict incr count $found
  dict set area $found [expr { [dict get $area $found] +
                               double([$master getWidth]) * [$master getHeight] / ($units * $units) }]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set placed      [expr { [tcl::mathop::+ {*}[dict values $count]] - [dict get $count {spare cells}] }]
set placed_area [expr { [tcl::mathop::+ {*}[dict values $area]] - [dict get $area {spare cells}] }]

set row "%-22s %7d cells %12.1f um2"
set lines {}
foreach { class names masters } $classes {
  if { $class ne "spare cells" } {
    lappend lines [format $row $class [dict get $count $class] [dict get $area $class]]
  }
}
lappend lines [format $row "placed cells" $placed $placed_area]
lappend lines [format $row "spare cells" [dict get $count {spare cells}] [dict get $area {spare cells}]]
lappend lines [format "%-22s %7d cells" "fill, decap and tap" $left_out]
lappend lines [format "%-22s %7d" "macros" $macros]

if { [llength $unclassed] > 0 } {
  set verdict [list FAIL "no class for [llength $unclassed] cells: [lrange $unclassed 0 4]"]
} elseif { $placed > $cell_limit } {
  set verdict [list FAIL [format "%d placed cells besides spares, over %d" $placed $cell_limit]]
} else {
  set verdict [list PASS [format "%d placed cells besides spares, at most %d" $placed $cell_limit]]
}
finish $lines $verdict
