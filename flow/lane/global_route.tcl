# ----------------------------------------------------------------------
# global_route.tcl          Lane global route and its timing repair
# ----------------------------------------------------------------------

source flow/lane/config.tcl
source flow/lane/route_config.tcl
source flow/lane/session.tcl

set stage $::env(LANE_OUT)/groute
file mkdir $stage

read_lane_corners {SS FF}
open_lane_stage $::env(LANE_OUT)/cts/bex_lane.odb

# ======================================================================
# Route
# ======================================================================
# M5 and M6 carry the straps, so the router sees their tracks less a
# share; the lane routes no signal above M6.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -allow_congestion -congestion_report_file $stage/congestion_first.rpt
estimate_parasitics -global_routing
lane_figures "global route, before repair" $stage/figures_first.txt

# ======================================================================
# Timing repair
# ======================================================================
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $stage/congestion.rpt

# ======================================================================
# Reports
# ======================================================================
estimate_parasitics -global_routing
report_clock_skew -digits 1
lane_figures "global route" $stage/figures.txt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage/setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.txt

# ======================================================================
# Save
# ======================================================================
write_db  $stage/bex_lane.odb
write_def $stage/bex_lane.def
