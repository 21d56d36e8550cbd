# ------------------------------------------------------------------
# picture.tcl
# Picture of the placed block for the README
# ------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros show beneath the supply straps only if these are hidden.
save_image -width 1200 \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/Metal1 false} \
  $::env(PICTURE_FILE)
