# ------------------------------------------------------------------
# moved_pin_lef.tcl
# Bad copies of release 1.3's abstract
# ------------------------------------------------------------------

# Usage: tclsh moved_pin_lef.tcl REFERENCE_LEF FOLDER
lassign $argv reference folder
set input [open $reference r]
set lines [split [string trimright [read $input] \n] \n]
close $input

proc write_lines { path lines } {
  set output [open $path w]
  puts $output [join $lines \n]
  close $output
}

# Moved pin: the rectangle of ring_in_data[0] two tracks (1.68 um)
# north along the west edge, and the lines of PIN scan_in[1] left out
set moved {}
set pin ""
foreach line $lines {
  if { [regexp {^\s+PIN\s+(\S+)\s*$} $line -> pin] && $pin eq "scan_in\[1\]" } {
    continue
  }
  if { $pin eq "scan_in\[1\]" } {
    if { [regexp {^\s+END\s+scan_in\[1\]\s*$} $line] } {
      set pin ""
    }
    continue
  }
  if { $pin eq "ring_in_data\[0\]" && [regexp {^(\s+RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] } {
    set line [format "%s%s %.2f %s %.2f ;" $indent $x0 [expr { $y0 + 1.68 }] $x1 [expr { $y1 + 1.68 }]]
  }
  lappend moved $line
}
write_lines $folder/moved_pin.lef $moved

# Cut short in the middle of the pins
write_lines $folder/cut_short.lef [lrange $lines 0 [expr { [llength $lines] / 2 }]]

# Every pin left out
set unpinned {}
set inside 0
foreach line $lines {
  if { [regexp {^\s+PIN\s+(\S+)\s*$} $line -> pin] } {
    set inside 1
  }
  if { !$inside } {
    lappend unpinned $line
  }
  if { $inside && [regexp {^\s+END\s+(\S+)\s*$} $line -> name] && $name eq $pin } {
    set inside 0
  }
}
write_lines $folder/no_pins.lef $unpinned
