# ----------------------------------------------------------------------
# route.tcl                 Lane fill, detailed route and antennas
# ----------------------------------------------------------------------

source flow/lane/config.tcl
source flow/lane/route_config.tcl
source flow/lane/session.tcl
source flow/lane/routing.tcl

set stage $::env(LANE_OUT)/route
file mkdir $stage

read_lane_corners {SS FF}
open_lane_stage $::env(LANE_OUT)/groute/bex_lane.odb

# ======================================================================
# Fill
# ======================================================================
# Fillers go in ahead of the router, so that no cell lands
# next to a finished wire.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ======================================================================
# Route
# ======================================================================
route_lane $stage/route_drc.rpt

# ASAP7's technology LEF has no antenna rules, so this count is zero by
# construction; it stays to catch a kit that has them.
set antennas [check_antennas -report_file $stage/antenna.rpt]
puts "antenna violations $antennas"

# ======================================================================
# Save
# ======================================================================
# Saved ahead of extraction, which drops the router's patches.
write_db  $stage/bex_lane.odb
write_def $stage/bex_lane.def

# ======================================================================
# Reports
# ======================================================================
extract_lane $stage/bex_lane.spef {SS FF}
report_clock_skew -digits 1
lane_figures "detailed route" $stage/figures.txt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage/setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.txt

