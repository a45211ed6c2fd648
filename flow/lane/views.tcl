# ----------------------------------------------------------------------
# views.tcl                 Lane abstract and timing view, one corner
# ----------------------------------------------------------------------
# One corner a session: with several loaded, every view would take the
# slow corner's clock to output.

source flow/common/kit.tcl

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
set views  $::env(LANE_OUT)/views
file mkdir $views

read_kit $corner
read_db $::env(LANE_OUT)/$stage/bex_lane.odb

# The constraints without driving cells, which would add the clock
# port's driver to every arc of the view. Behind the tree the clock is
# propagated, and routed wires are extracted.
set ::env(FLOW_VIEWS) 1
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
read_sdc $::env(LANE_SDC)
source $::env(KIT_RC_TCL)
set_wire_rc -clock -layer M5
if {$stage in {route eco final}} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/bex_lane_$corner.spef
  read_spef $views/bex_lane_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name bex_lane_$corner -cell_name bex_lane $views/bex_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/bex_lane.lef
}
