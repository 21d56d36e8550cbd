#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# power_sources.tcl
# Supply feed points where chip straps cross ours
# ------------------------------------------------------------------
#
# Usage: tclsh scripts/power_sources.tcl LAYOUT.def OUT.toml
#
# Any DEF of the block from the power grid step on serves, such as the
# flow's 2_floorplan.odb.def.
#
# The chip's TopMetal2 straps run east to west over the whole block, one VDD
# and one VSS in every 75.6 um, and join our TopMetal1 straps of the same net
# where they cross. Until the chip floorplan fixes their offset, they are
# taken to follow the kit's stock grid from the block's south edge: the first
# strap (VSS) centred at 13.6 um, VDD half a pitch above it. CHIP_STRAP_PITCH,
# CHIP_STRAP_OFFSET and CHIP_STRAP_ORDER override these.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set pitch  [setting CHIP_STRAP_PITCH 75.6]
set offset [setting CHIP_STRAP_OFFSET 13.6]
set order  [setting CHIP_STRAP_ORDER "VSS VDD"]
set layer  TopMetal1

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh power_sources.tcl LAYOUT.def OUT.toml"
    exit 2
}
lassign $argv def_file out_file

# ------------------------------------------------------------------
# Read the DEF
# ------------------------------------------------------------------

set handle [open $def_file r]
set text [read $handle]
close $handle

if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> dbu]} {
    puts stderr "$def_file: no UNITS DISTANCE MICRONS"
    exit 1
}
set number {(-?\d+)}
if {![regexp "DIEAREA\\s+\\(\\s*$number\\s+$number\\s*\\)\\s*\\(\\s*$number\\s+$number\\s*\\)\\s*;" \
        $text -> die_x0 die_y0 die_x1 die_y1]} {
    puts stderr "$def_file: no rectangular DIEAREA"
    exit 1
}
set start [string first "\nSPECIALNETS" $text]
set end   [string first "\nEND SPECIALNETS" $text]
if {$start < 0 || $end < 0} {
    puts stderr "$def_file: no SPECIALNETS section"
    exit 1
}
set section [string range $text $start $end]
unset text

# ------------------------------------------------------------------
# Upright TopMetal1 straps of each supply net
# ------------------------------------------------------------------

# net -> list of {x y_low y_high} in DEF units
set straps [dict create]

set wire_pattern {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+\d+((?:\s*\+\s*(?:SHAPE|STYLE|MASK)\s+\S+)*)\s*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)}
set rect_pattern "RECT\\s+(\\S+)\\s*\\(\\s*$number\\s+$number\\s*\\)\\s*\\(\\s*$number\\s+$number\\s*\\)"

foreach statement [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> net] || $net ni $order} continue

    foreach {match wire_layer options points} [regexp -all -inline $wire_pattern $statement] {
        if {$wire_layer ne $layer} continue
        set previous {}
        foreach {match x y} [regexp -all -inline {\(\s*([-\d*]+)\s+([-\d*]+)} $points] {
            if {$x eq "*"} { set x [lindex $previous 0] }
            if {$y eq "*"} { set y [lindex $previous 1] }
            if {[llength $previous] && $x == [lindex $previous 0] && $y != [lindex $previous 1]} {
                dict lappend straps $net [list $x [expr {min($y, [lindex $previous 1])}] [expr {max($y, [lindex $previous 1])}]]
            }
            set previous [list $x $y]
        }
    }

    foreach {match rect_layer x0 y0 x1 y1} [regexp -all -inline $rect_pattern $statement] {
        if {$rect_layer ne $layer || abs($y1 - $y0) <= abs($x1 - $x0)} continue
        dict lappend straps $net [list [expr {($x0 + $x1) / 2}] [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
}

# ------------------------------------------------------------------
# Crossings with the chip's straps
# ------------------------------------------------------------------

set lines {}
foreach net $order {
    if {![dict exists $straps $net]} {
        puts stderr "$def_file: $net has no upright $layer strap"
        exit 1
    }
    set first [expr {$die_y0 / double($dbu) + $offset + [lsearch -exact $order $net] * $pitch / [llength $order]}]
    set found {}
    for {set y $first} {$y < $die_y1 / double($dbu)} {set y [expr {$y + $pitch}]} {
        set y_dbu [expr {round($y * $dbu)}]
        foreach strap [dict get $straps $net] {
            lassign $strap x low high
            if {$y_dbu >= $low && $y_dbu <= $high} {
                lappend found [format {["%s", %9.3f, %8.3f]} $layer [expr {$x / double($dbu)}] $y]
            }
        }
    }
    set found [lsort -unique $found]
    if {![llength $found]} {
        puts stderr "$def_file: no chip strap crosses a $layer strap of $net"
        exit 1
    }
    lappend lines "sources.$net = \["
    foreach point $found {
        lappend lines "    $point,"
    }
    lappend lines "\]"
    puts "$net: [llength $found] feed points"
}

# ------------------------------------------------------------------
# TOML fragment
# ------------------------------------------------------------------

set handle [open $out_file w]
puts $handle "# ------------------------------------------------------------------"
puts $handle "# [file tail $out_file]"
puts $handle "# Supply feed points, written by scripts/power_sources.tcl"
puts $handle "# ------------------------------------------------------------------"
puts $handle ""
puts $handle "# Generated from [file tail $def_file] with straps every $pitch um from $offset um ($order)."
puts $handle "\[power\]"
puts $handle [join $lines "\n"]
close $handle
