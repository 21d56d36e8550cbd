# ------------------------------------------------------------------
# bad_abstract.tcl
# Abstract without one pin and one blocked layer
# ------------------------------------------------------------------

# The lines of PIN scan_in[0] and the Metal3 obstruction are left out.
set edited {}
set dropping 0
set section ""
foreach line $kept {
  if { [regexp {^\s+PIN\s+scan_in\[0\]\s*$} $line] } {
    set dropping 1
  } elseif { $dropping && [regexp {^\s+END\s+scan_in\[0\]\s*$} $line] } {
    set dropping 0
    continue
  }
  if { [regexp {^\s+OBS\s*$} $line] } {
    set section obs
  } elseif { $section in {obs obs_metal3} && [regexp {^\s+LAYER\s+(\S+)} $line -> layer] } {
    set section [expr { $layer eq "Metal3" ? "obs_metal3" : "obs" }]
  } elseif { $section eq "obs_metal3" && [regexp {^\s+RECT} $line] } {
    continue
  }
  if { $section eq "obs_metal3" && [regexp {^\s+LAYER\s+Metal3} $line] } {
    continue
  }
  if { !$dropping } {
    lappend edited $line
  }
}
set kept $edited
