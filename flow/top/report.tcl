# ----------------------------------------------------------------------
# report.tcl                Placed timing of one sign-off mode
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(TOP_PLACED)
read_top_constraints
estimate_parasitics -placement

set mode    $::env(SDC_MODE)
set reports $results/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $reports/${mode}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${mode}_hold_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/${mode}_setup_ends.txt

report_wns               > $reports/${mode}_summary.txt
report_tns              >> $reports/${mode}_summary.txt
report_worst_slack -min >> $reports/${mode}_summary.txt
