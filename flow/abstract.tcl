# ------------------------------------------------------------------
# abstract.tcl
# LEF abstract of the routed block, checked against the layout
# ------------------------------------------------------------------

set obstructed {Metal1 Metal2 Metal3 Metal4 Metal5}
set supplies   {VDD POWER VSS GROUND}
set strap      TopMetal1

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# The whole-layer blockage also covers TopMetal1, where the chip must
# reach the straps and route between them, so that layer's blockage is
# taken out again. The tool's own header line is dropped as well.
set raw $::env(HANDOFF_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw

set input  [open $raw r]
set lines  [split [string trimright [read $input] \n] \n]
close $input

set kept {}
set section ""
set skipping 0
foreach line $lines {
  if { [string match "#*" $line] } {
    continue
  }
  if { [regexp {^\s+OBS\s*$} $line] } {
    set section obs
  } elseif { $section eq "obs" && [regexp {^\s+END\s*$} $line] } {
    set section ""
    set skipping 0
  } elseif { $section eq "obs" && [regexp {^\s+LAYER\s+(\S+)} $line -> layer] } {
    set skipping [expr { $layer ni $obstructed }]
  }
  if { !$skipping } {
    lappend kept $line
  }
}

# A case under tests/cases may change the abstract before the checks.
if { [info exists ::env(ABSTRACT_CASE)] && $::env(ABSTRACT_CASE) ne "" } {
  source $::env(ABSTRACT_CASE)
}

set output [open $::env(HANDOFF_LEF) w]
puts $output [join $kept \n]
close $output
file delete $raw

# ------------------------------------------------------------------
# Layout side
# ------------------------------------------------------------------

proc microns { box } {
  global units
  lmap value $box { format %.3f [expr { double($value) / $units }] }
}

# Pins of the database: name {layer {box ...} ...}
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend layout_pins [$bterm getName] [[$box getTechLayer] getName] \
        [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}

# Strap shapes of the supply nets
set layout_straps [dict create]
foreach { net use } $supplies {
  set shapes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [[$sbox getTechLayer] getName] ne $strap } {
        continue
      }
      lappend shapes [microns [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
    }
  }
  dict set layout_straps $net [lsort $shapes]
}

# ------------------------------------------------------------------
# Abstract side
# ------------------------------------------------------------------

# The abstract is parsed as text, since reading it back would make a
# second master of the block's own name.
set lef_pins  [dict create]
set lef_uses  [dict create]
set lef_obs   [dict create]
set lef_class ""
set lef_size  {}
set pin   ""
set layer ""
set section ""
foreach line $kept {
  if { [regexp {^\s+CLASS\s+(\S+)} $line -> class] && $pin eq "" } {
    set lef_class $class
  } elseif { [regexp {^\s+SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height] } {
    set lef_size [list [format %.3f $width] [format %.3f $height]]
  } elseif { [regexp {^\s+PIN\s+(\S+)} $line -> pin] } {
    set section pin
    dict set lef_pins $pin {}
  } elseif { [regexp {^\s+END\s+(\S+)} $line -> name] && $name eq $pin } {
    set pin ""
    set section ""
  } elseif { [regexp {^\s+OBS\s*$} $line] } {
    set section obs
  } elseif { [regexp {^\s+USE\s+(\S+)\s*;} $line -> use] && $section eq "pin" } {
    dict set lef_uses $pin $use
  } elseif { [regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer] } {
  } elseif { [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] } {
    set box [lmap value [list $x0 $y0 $x1 $y1] { format %.3f $value }]
    if { $section eq "pin" } {
      dict lappend lef_pins $pin $layer $box
    } elseif { $section eq "obs" } {
      dict lappend lef_obs $layer $box
    }
  }
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set results {}
proc record { name passed detail } {
  lappend ::results [list $name [expr { $passed ? "PASS" : "FAIL" }] $detail]
}

set die_box  [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
set die_size [list [format %.3f [expr { [lindex $die_box 2] - [lindex $die_box 0] }]] \
                   [format %.3f [expr { [lindex $die_box 3] - [lindex $die_box 1] }]]]
record "outline" [expr { $lef_class eq "BLOCK" && $lef_size eq $die_size }] \
  "CLASS $lef_class, SIZE $lef_size, die $die_size"

# Every port of the netlist is a pin with the database's shapes
set missing {}
set differing {}
set inside {}
foreach name [lsort [dict keys $layout_pins]] {
  if { ![dict exists $lef_pins $name] } {
    lappend missing $name
    continue
  }
  set expected [lsort [lmap { layer box } [dict get $layout_pins $name] { list $layer $box }]]
  set written  [lsort [lmap { layer box } [dict get $lef_pins $name] { list $layer $box }]]
  if { $expected ne $written } {
    lappend differing $name
  }
  if { [dict exists $supplies $name] } {
    continue
  }
  foreach { layer box } [dict get $layout_pins $name] {
    lassign $box x0 y0 x1 y1
    lassign $die_box left bottom right top
    if { $x0 != $left && $y0 != $bottom && $x1 != $right && $y1 != $top } {
      lappend inside $name
    }
  }
}
set extra {}
foreach name [dict keys $lef_pins] {
  if { ![dict exists $layout_pins $name] } {
    lappend extra $name
  }
}
set detail "[dict size $lef_pins] in the abstract, [dict size $layout_pins] in the layout"
if { [llength $missing] > 0 } {
  append detail ", missing [lrange $missing 0 3]"
}
if { [llength $extra] > 0 } {
  append detail ", not in the layout [lrange $extra 0 3]"
}
record "pins" [expr { [llength $missing] == 0 && [llength $extra] == 0 }] $detail
record "pin shapes" [expr { [llength $differing] == 0 }] \
  [string trim "[llength $differing] pins whose layers or shapes differ [lrange $differing 0 3]"]
record "pin edges" [expr { [llength $inside] == 0 }] \
  [string trim "[llength $inside] signal pins off the die edge [lrange $inside 0 3]"]

# Supply pins are the straps
foreach { net use } $supplies {
  set written {}
  if { [dict exists $lef_pins $net] } {
    foreach { layer box } [dict get $lef_pins $net] {
      if { $layer eq $strap } {
        lappend written $box
      }
    }
  }
  set written [lsort $written]
  set straps [dict get $layout_straps $net]
  set found_use [expr { [dict exists $lef_uses $net] ? [dict get $lef_uses $net] : "none" }]
  record "$net straps" [expr { [llength $straps] > 0 && $written eq $straps && $found_use eq $use }] \
    "[llength $written] $strap shapes in the abstract, [llength $straps] in the layout, USE $found_use"
}

# Blockages over the whole die on the signal and grid layers only
set blocked {}
foreach layer $obstructed {
  if { [dict exists $lef_obs $layer] && $die_box in [dict get $lef_obs $layer] } {
    lappend blocked $layer
  }
}
set others {}
foreach layer [dict keys $lef_obs] {
  if { $layer ni $obstructed } {
    lappend others $layer
  }
}
record "obstructions" [expr { $blocked eq $obstructed && [llength $others] == 0 }] \
  [string trim "whole die on [join $blocked {, }], other layers [expr { [llength $others] ? [join $others {, }] : {none} }]"]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set failed 0
set report [open $::env(HANDOFF_REPORT) w]
foreach result $results {
  lassign $result name verdict detail
  set line [format "%-4s  %-14s %s" $verdict $name $detail]
  puts $line
  puts $report $line
  if { $verdict eq "FAIL" } {
    incr failed
  }
}
puts $report "[llength $results] checks, $failed failed"
close $report
if { $failed > 0 } {
  exit 1
}
