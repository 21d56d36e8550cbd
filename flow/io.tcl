# ------------------------------------------------------------------
# io.tcl
# Pins fixed at release 1.3's places
# ------------------------------------------------------------------

# The block is a drop-in for release 1.3, so every pin keeps the layer
# and shape that 1.3's committed abstract gives it. The abstract was
# made from the layout whose pins the placer had set by interface (core
# clock, resets and staves through the channel between the middle
# banks, beams north and east of the middle, ping and sector pins at
# the east end, ring and test pins at the west end), and the pins are
# fixed before the placer runs, so it moves none of them.
set abstract [file join $::env(FLOW_CONFIG_DIR) .. views 1.3 $::env(DESIGN_NAME).lef]
set input [open $abstract r]
set text [read $input]
close $input

set placed 0
foreach { - name body } [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1} $text] {
  if { [regexp {USE (POWER|GROUND) ;} $body] } {
    continue
  }
  if { ![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x0 y0 x1 y1] } {
    utl::error FLW 922 "No port shape for pin $name in $abstract."
  }
  if { [llength [get_ports -quiet $name]] != 1 } {
    utl::error FLW 923 "Pin $name of $abstract is not a port of the design."
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]] \
    -pin_size [list [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
  incr placed
}

set ports [llength [concat [all_inputs] [all_outputs]]]
if { $placed != $ports } {
  utl::error FLW 924 "$abstract places $placed pins, and the design has $ports ports."
}
puts "Pins fixed at release 1.3's places: $placed"
