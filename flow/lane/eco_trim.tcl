# ----------------------------------------------------------------------
# eco_trim.tcl              Hold buffers trimmed on setup-failing paths
# ----------------------------------------------------------------------
# The repair rounds leave a few port paths short of setup at SS. Each
# runs through hold buffers, or a port buffer that hold repair turned into
# a delay cell, placed against the extracted wires of that time, and
# several keep 40 ps of hold at FF. A delay cell on a failing path is
# swapped for the next shorter one, down to a plain buffer, while its own
# hold slack still covers the margin. Nets
# stay as they are, so their extracted wires still hold; a buffer taken
# out left its driver on a long wire that only the next extraction saw.

source flow/lane/config.tcl
source flow/lane/route_config.tcl
source flow/lane/session.tcl
source flow/lane/routing.tcl

set source $::env(LANE_OUT)/eco
set stage  $::env(LANE_OUT)/trim
file mkdir $stage

read_lane_corners {SS FF}
open_lane_stage $source/bex_lane.odb
foreach corner {SS FF} {
  read_spef -corner $corner $source/bex_lane.spef
}
lane_figures "eco, before trimming" $stage/figures_first.txt

remove_fillers
global_route -start_incremental

# Masters before trimming, so that only the cells changed here move
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ======================================================================
# Trim
# ======================================================================
# Each hold buffer with the next shorter cell
set shorter [dict create]
foreach vt {R L SL} {
  dict set shorter HB4xp67_ASAP7_75t_$vt HB3xp67_ASAP7_75t_$vt
  dict set shorter HB3xp67_ASAP7_75t_$vt HB2xp67_ASAP7_75t_$vt
  dict set shorter HB2xp67_ASAP7_75t_$vt HB1xp67_ASAP7_75t_$vt
  dict set shorter HB1xp67_ASAP7_75t_$vt BUFx2_ASAP7_75t_$vt
}

proc pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack eq "INF"} { return 1e9 }
  return $slack
}

set swapped 0
for {set pass 0} {$pass < 6} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner SS -slack_max 0 -group_path_count 400 -endpoint_path_count 1]
  if {![llength $paths]} break
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_property $pin instance]
      if {[dict exists $shorter [get_property $inst ref_name]]} { lappend candidates [get_full_name $inst] }
    }
  }

  # Buffers are changed by name, one at a time, each judged on the timing
  # that the changes before it left
  set touched 0
  foreach name [lsort -unique $candidates] {
    set inst [get_cells -quiet $name]
    if {![llength $inst]} continue
    set master [get_property $inst ref_name]
    if {![dict exists $shorter $master]} continue
    replace_cell $inst [dict get $shorter $master]
    if {[pin_slack [get_pins $name/Y] min] < $eco_hold_margin} {
      replace_cell $inst $master
    } else {
      incr swapped
      incr touched
    }
  }
  puts "trim: pass $pass, $touched buffers changed, setup wns [format %.1f [worst_slack -max -corner SS]] ps, hold wns [format %.1f [worst_slack -min -corner FF]] ps"
  if {!$touched} break
}
puts "trim: $swapped delay cells made shorter"

# Routing can leave a weak driver on a long wire at a port register (an
# AO32x1 with 10 fF and 132 ps of slew once). Sizing alone is timed here on
# the extracted wires, which no cell change replaces, and adds no cell.
repair_timing -setup -sequence {size} -skip_pin_swap -setup_margin 0
puts "trim: sized, setup wns [format %.1f [worst_slack -max -corner SS]] ps, hold wns [format %.1f [worst_slack -min -corner FF]] ps"

# Unchanged cells are locked while the changed ones are made legal. Free
# to move, the port cells were pushed aside, and their wires grew (an
# AO22x1 on 12 fF at a port register, -67.6 ps).
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "trim: [expr {[dict size $masters] - [llength $held]}] cells free in legalizing"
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

# ======================================================================
# Threshold swaps on the extracted wires
# ======================================================================
# Ends still short of the setup margin take the SLVT flavour of the cells
# on their paths. It has the same footprint and pins, so no wire changes
# and the extraction stands.
set flavoured 0
for {set pass 0} {$pass < 8} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner SS -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} break
  set touched 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_property $pin instance]
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
      set faster [get_lib_cells -quiet */${stem}SL]
      if {![llength $faster]} continue
      if {[[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} continue
      replace_cell $inst ${stem}SL
      if {[pin_slack $pin min] < $eco_hold_margin} {
        replace_cell $inst $master
      } else {
        incr touched
        incr flavoured
      }
    }
  }
  puts "trim: swap pass $pass, $touched cells to SLVT, setup wns [format %.1f [worst_slack -max -corner SS]] ps, hold wns [format %.1f [worst_slack -min -corner FF]] ps"
  if {!$touched} break
}
puts "trim: $flavoured cells swapped to SLVT"
if {$flavoured} {
  write_db  $stage/bex_lane.odb
  write_def $stage/bex_lane.def
}
report_clock_skew -digits 1
lane_figures "hold buffers trimmed" $stage/figures.txt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage/setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.txt
