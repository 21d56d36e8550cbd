# ------------------------------------------------------------------
# swap_gate.tcl
# Netlist copy with one gate of another function
# ------------------------------------------------------------------

# Arguments: netlist, copy to write, instance prefix, master and the
# master that takes its place. The first instance of that master under
# the prefix is changed, and its name is printed.
lassign $argv netlist copy prefix master replacement

set input [open $netlist r]
set text  [read $input]
close $input

set pattern "\n +($master) +(\\\\[string map {. \\.} $prefix]\[^ \]*) "
if { ![regexp -indices $pattern $text match cell name] } {
  error "no $master under $prefix in $netlist"
}
set text [string replace $text {*}$cell [format "%-*s" [string length $master] $replacement]]

set output [open $copy w]
puts -nonewline $output $text
close $output
puts "Wrote $copy with [string range $text {*}$name] as $replacement"
