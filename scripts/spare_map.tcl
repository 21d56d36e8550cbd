# ------------------------------------------------------------------
# spare_map.tcl
# Spare gate groups of the final layout
# ------------------------------------------------------------------

foreach lef $::env(SPARE_MAP_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_MAP_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns { value } {
  return [format %.2f [expr { double($value) / $::dbu }]]
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

set groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(spare_c\d+_r\d+)_(.+)$} [$inst getName] -> group member] } {
    dict lappend groups $group [list [lindex [$inst getLocation] 0] $member $inst]
  }
}
if { [dict size $groups] == 0 } {
  error "no spare groups in $::env(SPARE_MAP_DEF)"
}

# ------------------------------------------------------------------
# Map
# ------------------------------------------------------------------

set map [open $::env(SPARE_MAP_FILE) w]
puts $map "Spare gate groups of [$block getName]"
puts $map "Layout: $::env(SPARE_MAP_DEF)"
puts $map "Places are the lower-left corners of the cells, in um."
puts $map ""
puts $map [format "%-16s %-8s %9s %9s %9s %9s  %s" group tile x_min y_min x_max y_max cells]

foreach group [lsort -dictionary [dict keys $groups]] {
  regexp {_c(\d+)_r(\d+)$} $group -> column row
  set x0 ""
  set y0 ""
  set x1 ""
  set y1 ""
  set cells {}
  foreach entry [lsort -integer -index 0 [dict get $groups $group]] {
    lassign $entry x member inst
    set box [$inst getBBox]
    set x0 [expr { $x0 eq "" ? [$box xMin] : min($x0, [$box xMin]) }]
    set y0 [expr { $y0 eq "" ? [$box yMin] : min($y0, [$box yMin]) }]
    set x1 [expr { $x1 eq "" ? [$box xMax] : max($x1, [$box xMax]) }]
    set y1 [expr { $y1 eq "" ? [$box yMax] : max($y1, [$box yMax]) }]
    lassign [$inst getLocation] x y
    lappend cells "$member [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]"
  }
  puts $map [format "%-16s %-8s %9s %9s %9s %9s  %s" $group "c$column r$row" \
               [microns $x0] [microns $y0] [microns $x1] [microns $y1] [join $cells ", "]]
}
close $map
puts "Spare map: [dict size $groups] groups, written to $::env(SPARE_MAP_FILE)."
