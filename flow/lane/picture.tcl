# ----------------------------------------------------------------------
# picture.tcl               Picture of a lane layout
# ----------------------------------------------------------------------

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LANE_DEF)

# Clock gates
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst isPlaced]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  puts "no placed clock gate in $::env(LANE_DEF)"
  exit 1
}
puts "clock gates: [llength $gates]"

set width 1200
if {[info exists ::env(LANE_PICTURE_WIDTH)]} {
  set width $::env(LANE_PICTURE_WIDTH)
}

# Highlights need the viewer's window, which opens offscreen here. Every
# net is hidden, the supply straps among them, to let the macros and cells
# show. A gate is a few pixels wide at this width and is also ringed.
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false

  foreach gate $gates {
    gui::highlight_inst [$gate getName] 3
    set box [$gate getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -color magenta -size 14 O
  }

  save_image -width $width [file normalize $::env(LANE_IMAGE)]
} false
