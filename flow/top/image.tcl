# ----------------------------------------------------------------------
# image.tcl                 Layout picture from a DEF
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(LANE_LEF)
read_def $::env(IMAGE_DEF)

# Cells, macros and pins, with the supply grid hidden. Routed layouts
# show their signal and clock wires too.
set options {}
set hidden {Nets/Power Nets/Ground}
if {![info exists ::env(IMAGE_WIRES)]} {
    lappend hidden Nets/Signal Nets/Clock
}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 4000}]
if {[info exists ::env(IMAGE_AREA)]} {
    lappend options -area $::env(IMAGE_AREA)
}
save_image -width $width {*}$options [file normalize $::env(IMAGE_FILE)]
exit
