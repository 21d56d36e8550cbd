# ------------------------------------------------------------------
# pin_buffers.tcl
# One buffer at every pin of the final layout
# ------------------------------------------------------------------

# A pin's buffer lies at most this far from the pin, counted between
# the two boxes. Each port buffer is put in the row nearest its pin,
# 7.7 um of core margin away, and legalizing a group of pins closer
# than a buffer's width stacks their buffers up to about eight rows
# deep (30 um at the ping pins in run L19).
set reach_um 40.0

# Report and verdict, printed as well
proc finish { lines verdict } {
  lappend lines "" [join $verdict "  "]
  set report [open $::env(PINS_REPORT) w]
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
  foreach lef $::env(PINS_LEFS) {
    read_lef $lef
  }
  read_def $::env(PINS_DEF)
} message] } {
  finish {} [list FAIL "$::env(PINS_DEF) could not be read ([string trim $message])"]
}
set block [ord::get_db_block]
if { $block eq "NULL" || [llength [$block getBTerms]] == 0 } {
  finish {} [list FAIL "$::env(PINS_DEF) holds no pin"]
}

# A case under tests/cases may change the layout before the check.
if { [info exists ::env(PINS_CASE)] && $::env(PINS_CASE) ne "" } {
  source $::env(PINS_CASE)
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set units [$block getDbUnitsPerMicron]

# Gap between two boxes in um, 0 where they overlap
proc box_gap { one other } {
  set dx [expr { max(0, max([$one xMin] - [$other xMax], [$other xMin] - [$one xMax])) }]
  set dy [expr { max(0, max([$one yMin] - [$other yMax], [$other yMin] - [$one yMax])) }]
  return [expr { hypot($dx, $dy) / $::units }]
}

# Every pin but the supplies must meet one buffer's input (an input
# pin) or output (an output pin) and nothing else, within the reach. A
# clock pin meets the first delay cell of its root chain, which is a
# buffer too.
set lines {}
set faults 0
set checked 0
set farthest 0.0
foreach bterm [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } [$block getBTerms]] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  incr checked
  set name [$bterm getName]
  set net  [$bterm getNet]
  set fault ""
  if { $net eq "NULL" } {
    set fault "no net"
  } elseif { [llength [$net getBTerms]] != 1 } {
    set fault "[llength [$net getBTerms]] pins on its net"
  } elseif { [llength [$net getITerms]] != 1 } {
    set fault "[llength [$net getITerms]] cell pins on its net"
  } else {
    set iterm  [lindex [$net getITerms] 0]
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [expr { [$bterm getIoType] eq "OUTPUT" }]
    if { ![regexp {^sg13g2_(buf|dlygate)} $master] } {
      set fault "meets [$inst getName] ($master), not a buffer"
    } elseif { $output && ![$iterm isOutputSignal] } {
      set fault "output pin meets the input of [$inst getName]"
    } elseif { !$output && ![$iterm isInputSignal] } {
      set fault "input pin meets the output of [$inst getName]"
    } else {
      set gap 0.0
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set gap [expr { max($gap, [box_gap $box [$inst getBBox]]) }]
        }
      }
      set farthest [expr { max($farthest, $gap) }]
      if { $gap > $reach_um } {
        set fault [format "buffer [$inst getName] %.1f um from the pin, over %.1f um" $gap $reach_um]
      }
    }
  }
  if { $fault ne "" } {
    incr faults
    lappend lines "FAIL  pin $name: $fault"
  }
}

if { $checked == 0 } {
  finish $lines [list FAIL "no signal pin found"]
}
lappend lines [format "%d pins checked, %d without one buffer at the pin; farthest buffer %.1f um from its pin" \
                 $checked $faults $farthest]
if { $faults > 0 } {
  finish $lines [list FAIL "$faults of $checked pins without one buffer at the pin"]
}
finish $lines [list PASS "every one of $checked pins meets one buffer within $reach_um um"]
