# ------------------------------------------------------------------
# break_scan_chain.tcl
# Netlist copy with two scan inputs of one chain swapped
# ------------------------------------------------------------------

# Usage: tclsh break_scan_chain.tcl NETLIST CHAIN_FLOPS OUT_NETLIST
#
# Flops 101 and 301 of chain 2 trade their SCD nets. The chain then
# skips the 200 flops between them, which close into a loop of their
# own, so the chain is 200 flops short and those flops lie on no chain.

lassign $argv netlist_file order_file out_file
set broken_chain 2
set positions    {101 301}

set channel [open $order_file]
set flops {}
foreach line [split [read $channel] "\n"] {
  if { ![regexp {^(\d+) (\d+) (.+)$} $line -> chain position flop] } {
    continue
  }
  if { $chain == $broken_chain && $position in $positions } {
    lappend flops $flop
  }
}
close $channel
if { [llength $flops] != 2 } {
  puts "Chain $broken_chain has no flops at positions $positions"
  exit 1
}

set channel [open $netlist_file]
set text    [read $channel]
close $channel

# Span of the net inside .SCD( ) of an instance
proc scd_span { text flop } {
  set start [string first " $flop " $text]
  if { $start < 0 } {
    error "Instance $flop not found"
  }
  set first [expr { [string first ".SCD(" $text $start] + 5 }]
  set last  [expr { [string first ")" $text $first] - 1 }]
  return [list $first $last]
}

set spans [lmap flop $flops { scd_span $text $flop }]
set nets  [lmap span $spans { string range $text {*}$span }]

# The later span is replaced first, so the earlier one keeps its place.
foreach index [lsort -integer -decreasing -indices [lmap span $spans { lindex $span 0 }]] {
  set text [string replace $text {*}[lindex $spans $index] [lindex $nets [expr { 1 - $index }]]]
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "Chain $broken_chain: SCD of [lindex $flops 0] and [lindex $flops 1] swapped"
