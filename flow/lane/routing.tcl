# ----------------------------------------------------------------------
# routing.tcl               Lane detailed route with knots cut open
# ----------------------------------------------------------------------

proc knotted_nets {report} {
  set names {}
  if {![file exists $report]} { return $names }
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
  close $in
  lsort -unique $names
}

# A knot that the router leaves (one pin beside a macro's supply pin, so
# far) is cut open: its signal nets lose their wires and are routed again
# around what stands.
proc route_lane {report} {
  global min_routing_layer max_routing_layer route_time_limit
  set options [list -droute_time_limit $route_time_limit \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]
  file delete -force $report
  detailed_route -output_drc $report {*}$options

  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set cut 0
    foreach name [knotted_nets $report] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cut
    }
    if {!$cut} break
    puts "route: round $round, $cut knotted nets routed again"
    file rename -force $report [file rootname $report]_$round.rpt
    detailed_route -output_drc $report -or_seed $round {*}$options
  }
}

# The timer takes the extracted wires only through a SPEF file, read for
# each corner.
proc extract_lane {spef corners} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
