# ----------------------------------------------------------------------
# picture.tcl               Picture of a lane layout
# ----------------------------------------------------------------------

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LANE_DEF)

# Signal nets off on a placed lane, so that cells, macros, pins and the
# grid show; on a routed one its wires show. The scale is in microns a
# pixel.
set scale 0.1
if {[info exists ::env(LANE_PICTURE_SCALE)]} {
  set scale $::env(LANE_PICTURE_SCALE)
}
set routed [expr {[info exists ::env(LANE_PICTURE_ROUTED)] && $::env(LANE_PICTURE_ROUTED)}]
set options [list \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false}]
if {!$routed} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -resolution $scale {*}$options [file normalize $::env(LANE_PICTURE)]
