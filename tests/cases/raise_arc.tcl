# ------------------------------------------------------------------
# raise_arc.tcl
# Liberty view with one output's clock arcs raised
# ------------------------------------------------------------------

# Arguments: view, copy to write, output pin and the rise in ns
lassign $argv view copy pin delta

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

# Every value of the delay tables of its clock arcs
set raised 0
set groups [split [string map {"timing() \{" \uE000} $body] \uE000]
set changed [list [lindex $groups 0]]
foreach group [lrange $groups 1 end] {
  if { [string match "*timing_type : rising_edge;*" $group] } {
    foreach table { cell_rise cell_fall } {
      set at [string first "$table\(" $group]
      if { $at < 0 } {
        error "a clock arc of $pin has no $table"
      }
      set open  [string first "values(" $group $at]
      set close [string first ");" $group $open]
      set values [string range $group $open $close]
      set values [regsub -all {[0-9]+\.[0-9]+} $values {[format %.5f [expr {\0 + $delta}]]}]
      set group [string replace $group $open $close [subst -nobackslashes $values]]
    }
    incr raised
  }
  lappend changed $group
}
if { $raised == 0 } {
  error "pin $pin has no clock arc"
}
set body [join $changed "timing() \{"]
set text [string replace $text $start $end $body]

set output [open $copy w]
puts -nonewline $output $text
close $output
puts "Wrote $copy with the $raised clock arcs of $pin raised by $delta ns"
