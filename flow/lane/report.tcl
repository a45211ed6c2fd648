# ----------------------------------------------------------------------
# report.tcl                Placed lane timing in one mode
# ----------------------------------------------------------------------

source flow/common/kit.tcl

set mode    $::env(REPORT_MODE)
set reports $::env(LANE_OUT)/place

read_kit SS
read_db $reports/bex_lane.odb
set ::env(FLOW_MODE) $mode
read_sdc $::env(LANE_SDC)
source $::env(KIT_RC_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Path groups: ports, macro to macro (the heap's compare and replace),
# and register to register.
set macros     [get_cells -filter "ref_name =~ fake*"]
set macro_pins [get_pins -of_objects $macros -filter "direction == input"]
group_path -name from_ports  -from [all_inputs]
group_path -name to_ports    -to   [all_outputs]
group_path -name macro_paths -from $macros -to $macro_pins

set out [open $reports/timing_$mode.txt w]
puts $out "mode $mode, slow corner, placement parasitics, ideal clock"
puts $out [format "worst slack %.1f ps" [worst_slack -max]]
puts $out [format "total negative slack %.1f ps" [total_negative_slack -max]]
close $out
report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $reports/timing_$mode.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $reports/timing_$mode.txt
