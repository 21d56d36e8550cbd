# ------------------------------------------------------------------
# tie_share.tcl
# Shared tie cells for the unused SRAM inputs
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set tie_constant { sg13g2_tielo lo sg13g2_tiehi hi }
set tie_master   { lo sg13g2_tielo hi sg13g2_tiehi }

# Fan-out limit of the functional constraints
set group_pins 8

# Tied pins of one constant repeat with the bit column, every 11.24 um
# on the single-port macros and 17.68 um on the dual-port ones, and
# stand 0.51 um apart at the closest. A group spans at most 48 um of
# the edge and its tie sits at the middle just past the 8 um halo, so
# the wire to the farthest pin is about 24 + 13 um, under 40 um. Even
# a group's whole net, some 70 um of wire, on one SRAM input (0.2 um2
# of gate beside 4.1 um2 of the macro's own Metal2) stays under half
# the cumulative antenna ratio of 200.
set group_span [expr { round(48.0 * $dbu) }]

# ------------------------------------------------------------------
# Placement helpers
# ------------------------------------------------------------------

# Edge of the macro nearest to a pin, and the pin's place along it
proc pin_edge { macro iterm } {
  set box [$macro getBBox]
  set pin [$iterm getBBox]
  set gaps [list \
    north [expr { [$box yMax] - [$pin yMax] }] \
    south [expr { [$pin yMin] - [$box yMin] }] \
    east  [expr { [$box xMax] - [$pin xMax] }] \
    west  [expr { [$pin xMin] - [$box xMin] }]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  if { $edge in { north south } } {
    return [list $edge [expr { ([$pin xMin] + [$pin xMax]) / 2 }]]
  }
  return [list $edge [expr { ([$pin yMin] + [$pin yMax]) / 2 }]]
}

# Site nearest to the middle of a group, in a row clear of the macro
# and its halo
proc tie_spot { macro edge middle master } {
  set box  [$macro getBBox]
  set halo [$macro getHalo]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  if { $halo ne "NULL" } {
    set left   [expr { $left   - [$halo xMin] }]
    set bottom [expr { $bottom - [$halo yMin] }]
    set right  [expr { $right  + [$halo xMax] }]
    set top    [expr { $top    + [$halo yMax] }]
  }

  set width  [$master getWidth]
  set height [$master getHeight]
  switch $edge {
    north { set x [expr { $middle - $width / 2 }];  set y $top }
    south { set x [expr { $middle - $width / 2 }];  set y [expr { $bottom - $height }] }
    east  { set x $right;                           set y [expr { $middle - $height / 2 }] }
    west  { set x [expr { $left - $width }];        set y [expr { $middle - $height / 2 }] }
  }

  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set site    [[$row getSite] getWidth]
    if { [$row_box xMax] - [$row_box xMin] < $width } {
      continue
    }
    set row_x [expr { [$row_box xMin] + round(double($x - [$row_box xMin]) / $site) * $site }]
    set row_x [expr { max([$row_box xMin], min($row_x, [$row_box xMax] - $width)) }]
    set row_y [$row_box yMin]
    if { $row_x < $right && $row_x + $width > $left && $row_y < $top && $row_y + $height > $bottom } {
      continue
    }
    set cost [expr { abs($row_x - $x) + abs($row_y - $y) }]
    if { $best eq {} || $cost < [lindex $best 0] } {
      set best [list $cost $row_x $row_y [$row getOrient]]
    }
  }
  if { $best eq {} } {
    utl::error FLW 952 "No row has room for a tie cell beside [$macro getName]."
  }
  return [lrange $best 1 end]
}

# ------------------------------------------------------------------
# Ties that load SRAM pins alone
# ------------------------------------------------------------------

set ties_before 0
set old_ties    {}
set tied_pins   [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $tie_constant $master] } {
    continue
  }
  incr ties_before

  set net [[$inst getFirstOutput] getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  set on_macros [expr { [llength $loads] > 0 }]
  foreach iterm $loads {
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      set on_macros 0
    }
  }
  if { !$on_macros } {
    continue
  }

  lappend old_ties $inst
  foreach iterm $loads {
    set macro [$iterm getInst]
    lassign [pin_edge $macro $iterm] edge position
    dict lappend tied_pins [list [$macro getName] [dict get $tie_constant $master] $edge] \
      [list $position $iterm]
  }
}
if { [llength $old_ties] == 0 } {
  utl::error FLW 950 "No tie cell drives SRAM pins alone."
}

# ------------------------------------------------------------------
# Groups along each pin edge
# ------------------------------------------------------------------

set groups {}
foreach key [lsort [dict keys $tied_pins]] {
  set group {}
  foreach entry [lsort -integer -index 0 [dict get $tied_pins $key]] {
    lassign $entry position iterm
    if { [llength $group] == $group_pins || ($group ne {} && $position - $first > $group_span) } {
      lappend groups [list {*}$key [expr { ($first + $last) / 2 }] $group]
      set group {}
    }
    if { $group eq {} } {
      set first $position
    }
    set last $position
    lappend group $iterm
  }
  lappend groups [list {*}$key [expr { ($first + $last) / 2 }] $group]
}

# ------------------------------------------------------------------
# One tie cell for each group
# ------------------------------------------------------------------

set group_count [dict create]
set kept        {}
foreach group $groups {
  lassign $group macro_name constant edge middle pins
  set macro  [$block findInst $macro_name]
  set master [$db findMaster [dict get $tie_master $constant]]

  set label [string map { . _ } [regsub {\.u_sram$} $macro_name {}]]
  dict incr group_count "$label $constant"
  set name tie_${label}_${constant}_[expr { [dict get $group_count "$label $constant"] - 1 }]

  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  if { $tie eq "NULL" || $net eq "NULL" } {
    utl::error FLW 951 "A cell or net named $name already exists."
  }
  [$tie getFirstOutput] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }

  lassign [tie_spot $macro $edge $middle $master] x y orient
  $tie setOrient $orient
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend kept $tie $net
}

foreach inst $old_ties {
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  if { [llength [$net getITerms]] > 0 } {
    utl::error FLW 953 "Net [$net getName] still has pins once its tie cell is gone."
  }
  odb::dbNet_destroy $net
}

# Cells made through odb have open supply pins until the block's
# connection rules are applied again.
global_connect

# Repair would split the shared ties again, one load each.
foreach { tie net } $kept {
  set_dont_touch [get_cells [$tie getName]]
  set_dont_touch [get_nets [$net getName]]
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set ties_after 0
foreach inst [$block getInsts] {
  if { [dict exists $tie_constant [[$inst getMaster] getName]] } {
    incr ties_after
  }
}
set by_macro {}
foreach key [lsort [dict keys $group_count]] {
  lappend by_macro "$key [dict get $group_count $key]"
}
puts "Tie sharing: $ties_before tie cells before, $ties_after after, groups [join $by_macro {, }]."
