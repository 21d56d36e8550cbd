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
# Gates used by an ECO
# ------------------------------------------------------------------

# The ECO's table gives gate, type, spare, x and y in um. Any line that
# doesn't read as such, or a spare that isn't a gate of that type,
# stops the map, since a map that leaves a used gate free is wrong.
set spare_types {
  nand2  sg13g2_nand2_1
  nor2   sg13g2_nor2_1
  inv    sg13g2_inv_1
  mux2   sg13g2_mux2_1
  a21oi  sg13g2_a21oi_1
  buf4   sg13g2_buf_4
}
set used_table [expr { [info exists ::env(SPARE_MAP_USED)] ? $::env(SPARE_MAP_USED) : "" }]
set used_by    [dict create]
if { $used_table ne "" } {
  set table  [open $used_table]
  set number 0
  foreach line [split [read $table] \n] {
    incr number
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields gate type spare x y
    if { [llength $fields] != 5 || ![dict exists $spare_types $type] ||
         ![string is double -strict $x] || ![string is double -strict $y] } {
      error "$used_table line $number: not a gate, type, spare, x and y"
    }
    set inst [$block findInst $spare]
    if { $inst eq "NULL" || ![regexp {^spare_c\d+_r\d+_} $spare] ||
         [[$inst getMaster] getName] ne [dict get $spare_types $type] } {
      error "$used_table line $number: $spare is no spare $type"
    }
    if { [dict exists $used_by $spare] } {
      error "$used_table line $number: $spare listed twice"
    }
    dict set used_by $spare $gate
  }
  close $table
  if { [dict size $used_by] == 0 } {
    error "no gates in $used_table"
  }
}

set map [open $::env(SPARE_MAP_FILE) w]
puts $map "Spare gate groups of [$block getName]"
puts $map "Layout: $::env(SPARE_MAP_DEF)"
puts $map "Places are the lower-left corners of the cells, in um."
if { $used_table ne "" } {
  puts $map "The last field of a cell is the patch gate that uses it, from $used_table, or - for a free cell."
}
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
    set cell "$member [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]"
    if { $used_table ne "" } {
      set name [$inst getName]
      append cell " [expr { [dict exists $used_by $name] ? [dict get $used_by $name] : "-" }]"
    }
    lappend cells $cell
  }
  puts $map [format "%-16s %-8s %9s %9s %9s %9s  %s" $group "c$column r$row" \
               [microns $x0] [microns $y0] [microns $x1] [microns $y1] [join $cells ", "]]
}
close $map
puts "Spare map: [dict size $groups] groups, [dict size $used_by] used gates, written to $::env(SPARE_MAP_FILE)."
