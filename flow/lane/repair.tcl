# ----------------------------------------------------------------------
# repair.tcl                Second timing repair of the placed lane
# ----------------------------------------------------------------------
# The first repair sizes all cells together for slack and area, and the
# slack that it trades away on paths that met leaves a few near misses.
# A second repair in a session of its own, from the legal placement,
# closes them; within the first session it no longer takes them on.

source flow/common/kit.tcl
source flow/lane/config.tcl
source flow/lane/session.tcl

set reports $::env(LANE_OUT)/place

read_kit SS
read_db $reports/placed.odb
read_sdc $::env(LANE_SDC)
source $::env(KIT_RC_TCL)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Both sides of every port meet a buffer of their own from here on, so
# that the repairs of every later stage count with them.
puts "ports: [buffer_input_ports BUFx2_ASAP7_75t_R port_in clk_core] inputs buffered"
puts "ports: [buffer_output_ports BUFx4_ASAP7_75t_R port_out] outputs buffered"
set_opt_config -close_reachable 1
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# ======================================================================
# Reports
# ======================================================================
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

set macros      [get_cells -filter "ref_name =~ fake*"]
set macro_pins  [get_pins -of_objects $macros -filter "direction == input"]
group_path -name from_ports  -from [all_inputs]
group_path -name to_ports    -to   [all_outputs]
group_path -name macro_paths -from $macros -to $macro_pins
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 500 -format end -digits 1 > $reports/setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_checks -path_delay max -group_path_count 1 -format end -digits 1

# ======================================================================
# Save
# ======================================================================
write_db      $reports/bex_lane.odb
write_def     $reports/bex_lane.def
write_verilog $reports/bex_lane.v
