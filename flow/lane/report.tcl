# ----------------------------------------------------------------------
# report.tcl                Lane timing of one stage in one mode
# ----------------------------------------------------------------------

source flow/lane/config.tcl
source flow/lane/route_config.tcl
source flow/lane/session.tcl

set mode    $::env(REPORT_MODE)
set stage   [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
set reports $::env(LANE_OUT)/$stage

# Setup at the slow corner and hold at the fast one, with the clock
# propagated once the tree stands and routed wires extracted.
read_lane_corners {SS FF}
set ::env(FLOW_MODE) $mode
if {$stage eq "place"} {
  read_db $reports/bex_lane.odb
  read_sdc $::env(LANE_SDC)
  source $::env(KIT_RC_TCL)
  set_wire_rc -clock -layer M5
} else {
  open_lane_stage $reports/bex_lane.odb
}
if {$stage in {route eco}} {
  foreach corner {SS FF} {
    read_spef -corner $corner $reports/bex_lane.spef
  }
} else {
  estimate_parasitics -placement
}

# Path groups: ports, macro to macro (the heap's compare and replace),
# and register to register.
set macros     [get_cells -filter "ref_name =~ fake*"]
set macro_pins [get_pins -of_objects $macros -filter "direction == input"]
group_path -name from_ports  -from [all_inputs]
group_path -name to_ports    -to   [all_outputs]
group_path -name macro_paths -from $macros -to $macro_pins

set out [open $reports/timing_$mode.txt w]
puts $out "mode $mode, stage $stage"
foreach corner {SS FF} {
  puts $out [format "%s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $out
report_checks -path_delay max -corner SS -group_path_count 1 -format end -digits 1 >> $reports/timing_$mode.txt
report_checks -path_delay min -corner FF -group_path_count 1 -format end -digits 1 >> $reports/timing_$mode.txt
report_checks -path_delay max -corner SS -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $reports/timing_$mode.txt
report_checks -path_delay min -corner FF -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $reports/timing_$mode.txt
if {$stage ne "place"} {
  lane_figures "$stage, mode $mode" $reports/figures_$mode.txt
}
