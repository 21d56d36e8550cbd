# ------------------------------------------------------------------
# tie_scan_enable.tcl
# Netlist copy with one scan flop's SCE tied low
# ------------------------------------------------------------------

# Usage: tclsh tie_scan_enable.tcl NETLIST CHAIN_FLOPS OUT_NETLIST
#
# Flop 50 of chain 5, one of the two rx chains, loads its functional
# input while the chain shifts. The chain's connections are all in
# place, so only the simulation can find this fault.

lassign $argv netlist_file order_file out_file
set broken_chain 5
set position     50

set channel [open $order_file]
set flop ""
foreach line [split [read $channel] "\n"] {
  if { [regexp {^(\d+) (\d+) (.+)$} $line -> chain place name] && $chain == $broken_chain && $place == $position } {
    set flop $name
  }
}
close $channel
if { $flop eq "" } {
  puts "Chain $broken_chain has no flop at position $position"
  exit 1
}

set channel [open $netlist_file]
set text    [read $channel]
close $channel

set start [string first " $flop " $text]
if { $start < 0 } {
  puts "Instance $flop not found"
  exit 1
}
set first [expr { [string first ".SCE(" $text $start] + 5 }]
set last  [expr { [string first ")" $text $first] - 1 }]
set text  [string replace $text $first $last "1'b0"]

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "Chain $broken_chain: SCE of $flop tied low"
