# ----------------------------------------------------------------------
# final.tcl                 Lane database, DEF and netlist for sign-off
# ----------------------------------------------------------------------

source flow/lane/config.tcl
source flow/lane/route_config.tcl
source flow/lane/session.tcl

set stage $::env(LANE_OUT)/final
file mkdir $stage

read_lane_corners {SS FF}
open_lane_stage $::env(LANE_OUT)/trim/bex_lane.odb

check_placement -verbose
write_db  $stage/bex_lane.odb
write_def $stage/bex_lane.def

# The netlist leaves out taps, fillers and decaps, which carry no logic.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stage/bex_lane.v
