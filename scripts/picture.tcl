# ------------------------------------------------------------------
# picture.tcl
# Picture of the placed block for the README
# ------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros show beneath the supply straps only if these are hidden.
# A part of the block, where an area in microns is given
set area {}
if { [info exists ::env(PICTURE_AREA)] } {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -width 1200 {*}$area \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/Metal1 false} \
  $::env(PICTURE_FILE)
