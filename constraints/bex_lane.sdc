# ----------------------------------------------------------------------
# bex_lane.sdc              Lane constraints for every mode
# ----------------------------------------------------------------------
# Times in ps, loads in fF.

# ======================================================================
# Mode
# ======================================================================
# func, shift, capture and bist are the sign-off modes. The layout runs
# in mode flow: func timing with scan_en and BIST mode left free, so that
# shift and BIST paths get their repair too. Test mode stays off there,
# because it bypasses the reset register, a path that only ever runs at
# the scan clock. Synthesis runs in mode synth, which is func with the
# two differences noted below.
set lane_mode flow
if {[info exists ::env(FLOW_MODE)]}    { set lane_mode $::env(FLOW_MODE) }
if {[info exists ::env(SIGNOFF_MODE)]} { set lane_mode $::env(SIGNOFF_MODE) }

# Core grade, written by scripts/grade.py from constraints/grade.json.
# Sign-off times the grade's period; layout and synthesis aim at the
# flow's own period.
set core_grade_period 667.0
set core_flow_period  667.0
set core_period $core_grade_period
if {$lane_mode in {flow synth}} {
  set core_period $core_flow_period
}
if {$lane_mode in {shift capture}} {
  set core_period 5000.0
}

# Setup uncertainty is 3% of the period, rounded up to 0.5 ps, and
# never below 21.5 ps.
set core_setup [expr {max(21.5, ceil(0.03 * $core_period * 2.0) / 2.0)}]

# ======================================================================
# clk_core
# ======================================================================
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup [get_clocks clk_core]
set_clock_uncertainty -hold  8.0         [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# ======================================================================
# Variation
# ======================================================================
# Synthesis takes 5% more late derate than the layout, which leaves room
# for what placement and the tree will lose.
set late_derate 1.05
if {$lane_mode eq "synth"} {
  set late_derate 1.10
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  $late_derate -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so their delays carry 10% both
# ways at every corner, and their setup and hold checks grow by 10%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late  1.10 -cell_check $typical_only

# ======================================================================
# Test modes
# ======================================================================
# Test mode and scan enable are static within a mode; the TAP holds them.
switch $lane_mode {
  flow {
    # layout, test mode off: its reset bypass runs only at the scan clock
    set_case_analysis 0 [get_ports scan_test_mode]
    # layout, scan enable switches only at the 5 ns scan clock, so its
    # paths get seven core periods for setup and keep their hold check
    set_multicycle_path -setup 7 -from [get_ports scan_en]
    set_multicycle_path -hold  6 -from [get_ports scan_en]
  }
  func - synth {
    # functional use, test mode off
    set_case_analysis 0 [get_ports scan_test_mode]
    # functional use, BIST collars idle
    set_case_analysis 0 [get_ports bist_mode]
    # functional use, chains not shifting
    set_case_analysis 0 [get_ports scan_en]
  }
  shift - capture {
    # scan shift and capture, test mode on; scan_en is left free, so that
    # its half period to the scan enables is timed in both
    set_case_analysis 1 [get_ports scan_test_mode]
  }
  bist {
    # memory BIST at speed, collars own the macros
    set_case_analysis 1 [get_ports bist_mode]
    # memory BIST, test mode off
    set_case_analysis 0 [get_ports scan_test_mode]
    # memory BIST, chains not shifting
    set_case_analysis 0 [get_ports scan_en]
  }
}

# ======================================================================
# Boundary
# ======================================================================
# Every lane data port is registered beside its pin, and the top holds
# 55% of the period on each side of a crossing, so the lane has 45%.
source /opt/signoff/sdc.tcl
set outside  [at_mean_arrival clk_core]

# Synthesis counts port delays on a real clock from its source and
# takes its own estimate of the tree off them. The budgets count from
# the registers' mean clock, which a virtual clock of the same period
# gives there.
if {$lane_mode eq "synth"} {
  create_clock -name clk_core_ports -period $core_period
  set outside [list -clock clk_core_ports]
}
set top_share [expr {0.55 * $core_period}]

proc lane_inputs {ports budget} {
  upvar outside outside
  set_input_delay {*}$outside -max $budget [get_ports $ports]
  set_input_delay {*}$outside -min 0.0     [get_ports $ports]
}

proc lane_outputs {ports budget} {
  upvar outside outside
  set_output_delay {*}$outside -max $budget [get_ports $ports]
  set_output_delay {*}$outside -min 0.0     [get_ports $ports]
}

if {![info exists ::env(FLOW_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# reset and strip number
lane_inputs  {rst_n lane_id*} $top_share

# The top ties each lane's strip number to a constant, which a check of the
# top's netlist proves (check_lane_ties.py), so its paths get two cycles
# for setup and keep the hold check of the launching edge.
set_multicycle_path -setup 2 -from [get_ports lane_id*]
set_multicycle_path -hold  1 -from [get_ports lane_id*]

# reference link from the dealer
lane_inputs  {ref_valid ref_data*} $top_share
lane_outputs {ref_ready}           $top_share

# crossbar links
lane_outputs {xout_valid xout_data*}             $top_share
lane_inputs  {xout_ready}                        $top_share
lane_inputs  {xin_valid xin_data*}               $top_share
lane_outputs {xin_ready xin_open_band*}          $top_share

# strip output
lane_outputs {trap_valid trap_last trap_data*}   $top_share
lane_inputs  {trap_ready}                        $top_share

# status
lane_outputs {stat_*}                            $top_share

# memory BIST
lane_inputs  {bist_mode bist_cmd_valid bist_cmd*} $top_share
lane_outputs {bist_fail* bist_done}               $top_share

# scan controls and chain inputs, half a period
set scan_share [expr {0.5 * $core_period}]
lane_inputs  {scan_en scan_test_mode scan_in*}   $scan_share

# Each scan_out is driven by a lockup latch that opens on the falling
# edge, so the lane's part of that path starts at half the period; the
# top keeps a quarter of the period behind the pin.
lane_outputs {scan_out*} [expr {0.25 * $core_period}]

# Before stitching, each lockup latch joins scan_in straight to scan_out;
# the chain is put between them in the layout, so this path exists only
# in the synthesized netlist.
if {$lane_mode eq "synth"} {
  set_false_path -from [get_ports scan_in*] -to [get_ports scan_out*]
}
