# ----------------------------------------------------------------------
# eco.tcl                   Lane repair round on extracted wires
# ----------------------------------------------------------------------
# Timing is repaired again on the routed lane's extracted wires, in
# rounds: the first mends hold at the macro inputs and first scan cells,
# the later ones the setup that the routed hold buffers then cost.

source flow/lane/config.tcl
source flow/lane/route_config.tcl
source flow/lane/session.tcl
source flow/lane/routing.tcl

set source $::env(LANE_OUT)/$::env(ECO_FROM)
set stage  $::env(LANE_OUT)/$::env(ECO_TO)
file mkdir $stage
set port_buffer BUFx2_ASAP7_75t_R
set port_output_buffer BUFx4_ASAP7_75t_R

read_lane_corners {SS FF}
open_lane_stage $source/bex_lane.odb
foreach corner {SS FF} {
  read_spef -corner $corner $source/bex_lane.spef
}
lane_figures "$::env(ECO_FROM), before repair" $stage/figures_first.txt

# ======================================================================
# Repair
# ======================================================================
remove_fillers
global_route -start_incremental

# Ports that the routed repairs left without a buffer of their own get one
# again at their pin.
puts "ports: [buffer_input_ports $port_buffer port_in_$::env(ECO_TO) clk_core] inputs buffered"
puts "ports: [buffer_output_ports $port_output_buffer port_out_$::env(ECO_TO)] outputs buffered"

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_limit

# The hold buffers leave near misses at the port registers, which the
# full setup repair passes over while their hold is tight. Sizing alone
# takes them back and keeps hold.
repair_timing -setup -sequence {unbuffer size vt_swap} -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion

# ======================================================================
# Route
# ======================================================================
filler_placement $filler_cells
global_connect
route_lane $stage/route_drc.rpt
set antennas [check_antennas -report_file $stage/antenna.rpt]
puts "antenna violations $antennas"

# ======================================================================
# Save
# ======================================================================
write_db  $stage/bex_lane.odb
write_def $stage/bex_lane.def

# ======================================================================
# Reports
# ======================================================================
extract_lane $stage/bex_lane.spef {SS FF}
report_clock_skew -digits 1
lane_figures "repair on extracted wires" $stage/figures.txt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage/setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.txt
