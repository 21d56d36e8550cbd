# ------------------------------------------------------------------
# move_timer_figure.tcl
# Layout timer's figures with one arrival moved
# ------------------------------------------------------------------

# Arguments: figures, copy to write, figure key (an output, or "INPUT
# to OUTPUT"), side (0 setup, 1 hold) and the shift in ns
lassign $argv figures copy key side delta

set input [open $figures r]
set found [read $input]
close $input

if { ![dict exists $found $key] } {
  error "no figure $key in $figures"
}
set values [dict get $found $key]
if { [lindex $values $side] eq "none" } {
  error "the figure $key has no value on side $side"
}
lset values $side [format %.6f [expr { [lindex $values $side] + $delta }]]
dict set found $key $values

set output [open $copy w]
puts $output $found
close $output
