# ----------------------------------------------------------------------
# path_split.tcl            Worst path of each endpoint class
# ----------------------------------------------------------------------
# Reads a sign-off run's layout and parasitics of one corner, the
# project's constraints in one mode, and reports the path between each
# start and end pair of PATH_PAIRS in full, for scripts/path_split.py.

foreach lib $::env(PATH_LIBS) {
  read_liberty $lib
}
read_db $::env(PATH_ODB)
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)

# Pin or port by name
proc path_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} { return [list pin $pin] }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} { return [list port $port] }
  error "path_split: no pin or port $name"
}

set report $::env(PATH_REPORT)
close [open $report w]
set pairs [open $::env(PATH_PAIRS)]
while {[gets $pairs line] >= 0} {
  lassign [split $line \t] class start end
  lassign [path_object $start] start_kind start_object
  lassign [path_object $end] end_kind end_object
  if {$start_kind eq "port"} {
    set from [list -from $start_object]
  } else {
    set from [list -through $start_object]
  }
  set out [open $report a]
  puts $out "class: $class"
  close $out
  report_checks -path_delay max {*}$from -to $end_object -format full_clock_expanded \
    -fields {input_pin fanout} -digits 1 >> $report
}
close $pairs
