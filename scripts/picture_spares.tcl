# ------------------------------------------------------------------
# picture_spares.tcl
# Picture of the used spare gates and their nets
# ------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Used spares from the ECO's spare table, and the nets of the patch
set table [open $::env(PICTURE_SPARES)]
set marked 0
foreach line [split [read $table] "\n"] {
  if { [string index $line 0] eq "#" || [llength $line] != 5 } {
    continue
  }
  select -type Inst -name [lindex $line 2] -highlight 0
  incr marked
}
close $table
if { $marked == 0 } {
  error "No spare gate in $::env(PICTURE_SPARES)."
}
select -type Net -name eco_* -highlight 1
select -type Net -name ping_data* -highlight 1

# Wires of every other net are hidden, so that the patch stands out.
foreach layer { Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 } {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/*" visible false
save_image -width 500 -area $::env(PICTURE_AREA) $::env(PICTURE_FILE)
gui::hide
