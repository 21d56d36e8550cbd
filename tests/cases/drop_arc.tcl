# ------------------------------------------------------------------
# drop_arc.tcl
# Liberty view without the arcs of one pin and type
# ------------------------------------------------------------------

# Arguments: view, copy to write, pin and timing type of the arcs
lassign $argv view copy pin type

set input [open $view r]
set text  [read $input]
close $input

# The pin's group
set start [string first "    pin(\"$pin\") \{" $text]
if { $start < 0 } {
  error "no pin $pin in $view"
}
set end [string first "\n    \}\n" $text $start]
set body [string range $text $start $end]

# Every timing group of that type inside it, the early and the late
set closing "\n      \}\n"
set dropped 0
while { [set at [string first "timing_type : $type;" $body]] >= 0 } {
  set first [string last "      timing() \{" $body $at]
  set last  [string first $closing $body $at]
  if { $first < 0 || $last < 0 } {
    error "cannot find the bounds of the $type arc of $pin"
  }
  set body [string replace $body $first [expr { $last + [string length $closing] - 1 }]]
  incr dropped
}
if { $dropped == 0 } {
  error "pin $pin has no $type arc"
}
set text [string replace $text $start $end $body]

set output [open $copy w]
puts -nonewline $output $text
close $output
puts "Wrote $copy without the $dropped $type arcs of $pin"
