# ----------------------------------------------------------------------
# cts.tcl                   Lane clock tree and its timing repair
# ----------------------------------------------------------------------

source flow/common/scan.tcl
source flow/lane/config.tcl
source flow/lane/route_config.tcl
source flow/lane/session.tcl

set stage $::env(LANE_OUT)/cts
file mkdir $stage

read_lane_corners {SS FF}
read_db $::env(LANE_OUT)/place/bex_lane.odb
read_sdc $::env(LANE_SDC)
source $::env(KIT_RC_TCL)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer

# The tree runs on M5 and above, not at the platform's mean clock wire.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ======================================================================
# Macro clock pins
# ======================================================================
# The tree builder would put the macros on a tree of their own, clocked
# well ahead of the registers around them. Each macro clock pin is driven
# by its memory clock gate (specification, section 10.1): the gate's
# clock pin leaves the net for the build and joins the register tree
# after it, in the place of the macro's own leaf buffer. A macro clock pin
# with no gate in front leaves the net itself, as before.
set block [ord::get_db_block]
set macro_clocks {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate_clock [[$driver getInst] findITerm CLK]
      if {[$gate_clock getNet] eq "NULL"} continue
      lappend macro_gates [list $gate_clock $iterm]
      $gate_clock disconnect
      continue
    }
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $macro_gates] memory clock gates and [llength $macro_clocks] macro clock pins held out of the tree"

# ======================================================================
# Tree
# ======================================================================
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_span \
  -max_skew $clock_max_skew

# A leaf serves a macro if it reaches the clock port through buffers and
# inverters alone, not through a clock gate.
proc ungated_leaf {net} {
  set block [ord::get_db_block]
  while {1} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} { return 0 }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return 0 }
    set net $input
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  if {[ungated_leaf $net]} {
    set driver [[net_driver $net] getInst]
    dict set leaves [$net getName] [list $net [inst_centre $driver]]
  }
}

# Each macro gets a leaf buffer of its own beside its clock pins, fed
# from the same net as the register leaf whose buffer stands nearest.
# Hung on that leaf itself, the macro's pins and wire pushed the leaf's
# slew past the limit.
set macro_pins_by_inst [dict create]
foreach entry $macro_clocks {
  set iterm [lindex $entry 0]
  dict lappend macro_pins_by_inst [[$iterm getInst] getName] $iterm
}
set core [$block getCoreArea]
set macro_leaf 0
dict for {name iterms} $macro_pins_by_inst {
  set xs 0
  set ys 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr xs $x
    incr ys $y
  }
  set x0 [expr {$xs / [llength $iterms]}]
  set y0 [expr {$ys / [llength $iterms]}]
  set best ""
  set best_distance 1e18
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net centre
    lassign $centre x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver [[net_driver $best] getInst]
  set feed ""
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set feed [$iterm getNet] }
  }
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_macro_$macro_leaf]
  set net [odb::dbNet_create $block clknet_macro_$macro_leaf]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $feed }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  set x [expr {min(max($x0, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y0, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "clock: %s on clkbuf_macro_%d, fed from %s, %.1f um from the leaf's buffer" $name $macro_leaf \
    [$feed getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr macro_leaf
}

# Each memory clock gate drives a macro clock pin of about 25 fF, which a
# gate of x1 reaches in 190 ps at SS, so it takes the strongest gate (41
# ps). It is fed from the register leaf nearest the macro's clock pin:
# the leaf net itself, the net that feeds its buffer, or the net one
# buffer above, whichever brings the macro's clock nearest the clock of
# that leaf's registers, plus the write clock skew on a write clock pin.
# The gate moves beside the pin; the legalizer settles it.
set macro_gate_master ICGx8DC_ASAP7_75t_L
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_wire_rc -clock -layer M5

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

proc pin_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "clock: no single pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [get_property $pin arrival_max_rise]
}

foreach entry $macro_gates {
  lassign $entry gate_clock macro_pin
  set gate [$gate_clock getInst]
  $gate swapMaster [[ord::get_db] findMaster $macro_gate_master]
  lassign [$macro_pin getAvgXY] found x0 y0
  set best ""
  set best_distance 1e18
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net centre
    lassign $centre x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  set width [[$gate getMaster] getWidth]
  set macro_box [[$macro_pin getInst] getBBox]
  if {$x0 - [$macro_box xMin] < [$macro_box xMax] - $x0} {
    set x [expr {[$macro_box xMin] - $width}]
  } else {
    set x [$macro_box xMax]
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y0, [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [[$gate findITerm GCLK] getNet] setSigType CLOCK

  set target ""
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set target [pin_arrival $iterm]
      break
    }
  }
  set skew 0.0
  if {[[$macro_pin getMTerm] getName] eq "wclk"} {
    set skew $write_clock_skew
  }
  set target [expr {$target + $skew}]
  set feed [input_net [[net_driver $best] getInst]]
  set choices [list $best $feed]
  set upper [net_driver $feed]
  if {$upper ne "NULL" && [input_net [$upper getInst]] ne "NULL"} {
    lappend choices [input_net [$upper getInst]]
  }
  set chosen ""
  set chosen_gap 1e18
  foreach choice $choices {
    if {[$gate_clock getNet] ne "NULL"} { $gate_clock disconnect }
    $gate_clock connect $choice
    estimate_parasitics -placement
    set gap [expr {abs([pin_arrival $macro_pin] - $target)}]
    if {$gap < $chosen_gap} {
      set chosen $choice
      set chosen_gap $gap
    }
  }
  $gate_clock disconnect
  $gate_clock connect $chosen
  estimate_parasitics -placement
  puts [format "clock: %s fed from %s, macro clock %.1f ps against its target of %.1f ps" [$gate getName] \
    [$chosen getName] [pin_arrival $macro_pin] $target]
}

# ======================================================================
# Timing repair
# ======================================================================
# The constraints are read again with the tree built, so that the port
# budgets count from the registers' mean clock.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
detailed_placement
check_placement -verbose

# ======================================================================
# Save
# ======================================================================
write_db  $stage/bex_lane.odb
write_def $stage/bex_lane.def

# ======================================================================
# Reports
# ======================================================================
estimate_parasitics -placement
report_clock_skew -digits 1
lane_figures cts $stage/figures.txt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage/setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.txt

