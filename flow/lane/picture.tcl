# ----------------------------------------------------------------------
# picture.tcl               Picture of a lane layout
# ----------------------------------------------------------------------

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LANE_DEF)

# Signal nets off, so that cells, macros, pins and the grid show
save_image -resolution 0.1 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  [file normalize $::env(LANE_PICTURE)]
