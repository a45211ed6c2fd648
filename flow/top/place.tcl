# ----------------------------------------------------------------------
# place.tcl                 Top cell placement and placed timing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] config.tcl]
read_db $::env(TOP_FLOORPLAN)
read_top_constraints

# ======================================================================
# Global placement
# ======================================================================
# The top's cells cover a small share of the free rows, so the target
# density, not the core, decides how closely each unit is packed.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ======================================================================
# Port buffers and electrical repair
# ======================================================================
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# ======================================================================
# Setup repair and legal placement
# ======================================================================
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ======================================================================
# Placed timing at the slow corner
# ======================================================================
set reports $results/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

report_wns                 > $reports/summary.txt
report_tns                >> $reports/summary.txt
report_worst_slack -min   >> $reports/summary.txt
report_design_area        >> $reports/summary.txt

write_db  $results/3_place.odb
write_def $results/3_place.def
