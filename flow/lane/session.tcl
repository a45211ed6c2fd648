# ----------------------------------------------------------------------
# session.tcl               Lane corners, stage loading and figures
# ----------------------------------------------------------------------

# ======================================================================
# Corners
# ======================================================================
# Setup is repaired at the slow corner and hold at the fast one, so the
# closing stages load both.
proc read_lane_corners {corners} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LAYOUT_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Reads a saved stage and its constraints with the tree built.
proc open_lane_stage {odb} {
  global min_routing_layer max_routing_layer clock_min_layer
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $::env(LANE_SDC)
  source $::env(KIT_RC_TCL)
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer
  set_wire_rc -clock -layer M5
}

# ======================================================================
# Figures
# ======================================================================
proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Standard cells that carry logic: no macros, taps, fillers or decaps.
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $inst
  }
  return $cells
}

# Clock arrival at register clock pins, in ps
proc clock_arrivals {pattern} {
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "is_register_clock == 1"] {
    set arrival [get_property -object_type pin $pin arrival_max_rise]
    # Spare flops have their clock pins tied and no arrival
    if {$arrival ne "" && [string is double $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc spread {values} {
  if {![llength $values]} { return {0 0 0 0} }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set far  [expr {max($high - $mean, $mean - $low)}]
  list $low $high $mean $far
}

# One line of figures a corner, and the shares that the budgets name
proc lane_figures {stage file} {
  global port_registers
  set out [open $file w]
  puts $out "stage $stage"
  foreach corner {SS FF} {
    puts $out [format "%s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }

  set total 0
  set slvt 0
  set area 0.0
  set hold_area 0.0
  set buffers 0
  foreach inst [logic_cells] {
    set name [[$inst getMaster] getName]
    incr total
    set area [expr {$area + [cell_area $inst]}]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[string match hold* [$inst getName]]} {
      incr buffers
      set hold_area [expr {$hold_area + [cell_area $inst]}]
    }
  }
  puts $out [format "cells %d, cell area %.1f um2" $total $area]
  puts $out [format "slvt %d cells, %.1f%% of cells" $slvt [expr {100.0 * $slvt / $total}]]
  puts $out [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $buffers $hold_area [expr {100.0 * $hold_area / $area}]]

  # Arrivals at the slow corner, where the port budgets bind
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lassign [spread [clock_arrivals *]] low high mean far
    puts $out [format "registers: clock arrival %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
      $low $high $mean [expr {$high - $low}]]
    set ports {}
    foreach {prefix module} $port_registers {
      lappend ports {*}[clock_arrivals ${module}.*]
    }
    lassign [spread $ports] low high mean far
    puts $out [format "port registers: %d, clock arrival %.1f to %.1f ps, mean %.1f, furthest from the mean %.1f ps" \
      [llength $ports] $low $high $mean $far]
  }
  close $out
  puts [read [set in [open $file]]]
  close $in
}

# Every output is driven by a buffer of its own at its pin, which drives
# nothing else, so that the port's load never reaches the logic or the
# scan lockup latches behind it. A hold buffer that repair put there
# serves as well. Returns the count of buffers added.
proc buffer_output_ports {master prefix} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set cell  [[ord::get_db] findMaster $master]
  set count 0
  foreach term [$block getBTerms] {
    if {[$term getIoType] ne "OUTPUT" || [$term getSigType] ne "SIGNAL"} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    if {[regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] &&
        [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} continue
    # The port keeps its net, whose name the netlist gives the port, and
    # the logic moves to a new one behind the buffer.
    set buffer [odb::dbInst_create $block $cell ${prefix}_buffer_$count]
    set core_net [odb::dbNet_create $block ${prefix}_net_$count]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $core_net
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $core_net }
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    set box [$term getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$cell getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$cell getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr count
  }
  return $count
}

# Every switching input meets a buffer first, placed at its pin, so that
# the top drives one known load. Inputs that already meet only buffers
# keep them. Port buffers are kept from repair's buffer removal, which
# took 93 input buffers away on the way to routing, and adding them again
# on routed wires cost 65 ps of setup on the input paths. Returns the
# count of buffers added.
proc buffer_input_ports {master prefix skip} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set cell  [[ord::get_db] findMaster $master]
  set count 0
  foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getName] in $skip} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    set bare 0
    foreach iterm $loads {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set buffer [odb::dbInst_create $block $cell ${prefix}_buffer_$count]
    set core_net [odb::dbNet_create $block ${prefix}_net_$count]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $core_net
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
      if {[$iterm isOutputSignal]} { $iterm connect $core_net }
    }
    set box [$term getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$cell getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$cell getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr count
  }
  return $count
}
