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

# Every switching input meets a buffer first, placed at its pin, so that
# the top drives one known load. Inputs that already meet only buffers
# keep them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set buffered 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getName] eq "clk_core"} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [$term getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
  incr buffered
}
puts "ports: $buffered inputs buffered"

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit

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
