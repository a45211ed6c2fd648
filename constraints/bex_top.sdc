# ----------------------------------------------------------------------
# bex_top.sdc               Top-level constraints for every mode
# ----------------------------------------------------------------------
# Times in ps, loads in fF.

# ======================================================================
# Mode
# ======================================================================
# Sign-off names the mode. Synthesis and layout read the flow mode, which
# has the functional clocks and leaves the test controls free, so that shift
# paths get their hold repair too.
set mode flow
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Core grade, written by scripts/grade.py from constraints/grade.json.
# Sign-off times the grade's period; layout and synthesis aim at the
# flow's own period.
set core_grade_period 667.0
set core_flow_period  667.0
# Shift and capture leave scan_en free, so that its half period from the
# pin to every scan enable and clock gate test pin is timed in both, with
# hold. Each times every path at the scan clock.
#                    core                fabric  test  bist  scan_en
set mode_table [list \
    func             $core_grade_period  1250    0     0     0 \
    shift            5000                5000    1     0     - \
    capture          5000                5000    1     0     - \
    bist             $core_grade_period  1250    0     1     0 \
    flow             $core_flow_period   1250    -     -     - \
]
set found 0
foreach {name core fabric test bist scan_enable} $mode_table {
    if {$name eq $mode} {
        set found 1
        break
    }
}
if {!$found} {
    error "bex_top.sdc: unknown mode $mode"
}
set core_period   $core
set fabric_period $fabric
set tck_period    20000

# The scan clock of shift and capture, which also bounds the scan pins in
# the other modes
set scan_period [lindex $mode_table [expr {[lsearch -exact $mode_table shift] + 1}]]

# ======================================================================
# Clocks
# ======================================================================
create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
create_clock -name tck        -period $tck_period    [get_ports tck]

# Setup uncertainty 3% of the period, rounded up to 0.5 ps, and never
# below 21.5 ps
foreach clock {clk_core clk_fabric tck} {
    set period [get_property [get_clocks $clock] period]
    set_clock_uncertainty -setup [expr {max(21.5, ceil(0.03 * $period * 2.0) / 2.0)}] [get_clocks $clock]
    set_clock_uncertainty -hold  8.0 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ======================================================================
# Variation
# ======================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The input buffer macros have a typical view alone, so they carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_256x256]

# ======================================================================
# Test controls
# ======================================================================
# The test and BIST mode bits are registers of the TAP, static while a mode
# is in use. BIST mode reaches the core through two synchronizers, whose
# last stages are held too. Each register is held at its output, and the
# value is inverted where the kit's flop gives QN alone.
proc hold_mode_register {register value} {
    set cell [get_cells $register]
    if {[llength $cell] != 1} {
        error "bex_top.sdc: $register names [llength $cell] registers"
    }
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $pin name] eq "QN"} {
        set value [expr {!$value}]
    }
    # The mode bit is static for the whole mode
    set_case_analysis $value $pin
}

if {$test ne "-"} {
    # Test mode is the TAP's SCAN_MODE bit
    hold_mode_register u_tap.test_mode* $test

    # BIST mode is the TAP's BIST_RUN and BIST_STATUS bit, and its copies
    # in the core domain
    hold_mode_register u_tap.bist_mode* $bist
    hold_mode_register {u_bist_mode_sync.stage[1]*} $bist
    hold_mode_register {u_mbist_ctrl.u_mode_sync.stage[1][1]*} $bist

}

if {$scan_enable ne "-"} {
    # Scan enable is low outside the scan modes
    set_case_analysis $scan_enable [get_ports scan_en]
}

# ======================================================================
# Ports by interface
# ======================================================================
set stream_in   [get_ports {in_valid in_data[*]}]
set stream_out  [get_ports in_ready]
set strip_in    [get_ports {out*_ready}]
set strip_out   [get_ports {out*_valid out*_last out*_data[*]}]
set bus_in      [get_ports -filter "direction == input" {ahb_*}]
set bus_out     [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set tap_in      [get_ports {tdi tms}]
set tap_out     [get_ports tdo]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outs   [get_ports {scan_out[*]}]

# Scan pins take part in shift and capture alone. The flow mode bounds
# them as the functional mode does, since their half period of the scan
# clock would not fit a core period.
set scan_timed [expr {$mode in {shift capture}}]

# ======================================================================
# Drivers and loads
# ======================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival   [at_mean_arrival clk_core]
set fabric_arrival [at_mean_arrival clk_fabric]

# ======================================================================
# clk_core: input stream and strip outputs
# ======================================================================
set_input_delay  {*}$core_arrival -max 320.0 $stream_in
set_input_delay  {*}$core_arrival -min 0.0   $stream_in
set_output_delay {*}$core_arrival -max 320.0 $stream_out
set_output_delay {*}$core_arrival -min 0.0   $stream_out

set_input_delay  {*}$core_arrival -max 285.0 $strip_in
set_input_delay  {*}$core_arrival -min 0.0   $strip_in
set_output_delay {*}$core_arrival -max 285.0 $strip_out
set_output_delay {*}$core_arrival -min 0.0   $strip_out

# ======================================================================
# clk_core: scan, half the period at the pins
# ======================================================================
set scan_half [expr {$core_period / 2.0}]
if {$scan_timed} {
    set_input_delay  -clock clk_core -max $scan_half $scan_inputs
    set_input_delay  -clock clk_core -min 0.0        $scan_inputs
    set_output_delay -clock clk_core -max $scan_half $scan_outs
    set_output_delay -clock clk_core -min 0.0        $scan_outs
} else {
    # Scan enable is held low, so scan_in reaches only deselected scan
    # inputs. It is bounded by the half scan period that shift gives it,
    # with no hold requirement. The flow mode keeps the hold of shift,
    # counted from the pin, so that the layout repairs the chains' first
    # hops; at the fast corner that takes more delay than a core period
    # leaves at the slow one.
    set_max_delay -ignore_clock_latency [expr {$scan_period / 2.0}] -from [get_ports {scan_in[*]}]
    if {$mode eq "flow"} {
        set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[*]}]

        # Scan enable keeps the hold of the scan modes, counted from the
        # pin, so that the layout delays it past the clock tree. Its setup
        # is the half scan period there.
        set_max_delay -ignore_clock_latency [expr {$scan_period / 2.0}] -from [get_ports scan_en]
        set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]
    } else {
        set_false_path -hold -from [get_ports {scan_in[*]}]
    }

    # Each scan_out follows a functional register that no one outside
    # samples in this mode. It is bounded to one core period as well.
    set_max_delay -ignore_clock_latency $core_period -to $scan_outs
    set_false_path -hold -to $scan_outs

    # A chain crosses each lane port through a lockup latch that opens on
    # the falling edge, and the lane's own constraints give its chain ports
    # half a period, which holds at the scan clock alone. With scan_en held
    # low these crossings reach only deselected scan inputs. The way into a
    # lane is bounded to one core period. The way out, from the lane's own
    # latch to a tail that may stand 300 um away, has no setup requirement
    # here, and shift mode times it. Hold stays timed both ways.
    set lane_chain_inputs  [get_pins u_lane*/scan_in*]
    set lane_chain_outputs [get_pins u_lane*/scan_out*]
    set_max_delay -ignore_clock_latency $core_period -to $lane_chain_inputs
    # Proved on the final netlist by make check-scan-out-paths
    set_false_path -setup -through $lane_chain_outputs
}

# ======================================================================
# clk_fabric: AHB-Lite slave and interrupt
# ======================================================================
set_input_delay  {*}$fabric_arrival -max 560.0 $bus_in
set_input_delay  {*}$fabric_arrival -min 0.0   $bus_in
set_output_delay {*}$fabric_arrival -max 560.0 $bus_out
set_output_delay {*}$fabric_arrival -min 0.0   $bus_out

# ======================================================================
# tck: TAP, half the period at the pins
# ======================================================================
set tap_half [expr {$tck_period / 2.0}]
set_input_delay -clock tck -max $tap_half $tap_in
set_input_delay -clock tck -min 0.0       $tap_in

# TDO changes on the falling edge, so its half period counts from that edge
set_output_delay -clock tck -clock_fall -max $tap_half $tap_out
set_output_delay -clock tck -clock_fall -min 0.0       $tap_out

# ======================================================================
# Resets
# ======================================================================
# Each reset pin is asynchronous. It reaches its synchronizer, the TAP's
# registers and the forced-low ready and valid outputs within two periods of
# its own clock, and has no hold requirement.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Fabric reset, bounded by two fabric periods
set_max_delay -ignore_clock_latency [expr {2 * $fabric_period}] -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]

# TAP reset, bounded by half a TCK period
set_max_delay -ignore_clock_latency $tap_half -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ======================================================================
# Clock domain crossings
# ======================================================================
# Configuration and status cross as quasi-static data under synchronized
# handshakes, and the TAP's BIST start and done through two-flop
# synchronizers. Each crossing must arrive within the faster clock's period
# and has no hold requirement between unrelated clocks.
proc bound_crossing {from to {hold false}} {
    # Bounded by the faster clock, with no hold check between them
    set bound [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}]
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
    if {$hold eq "false"} {
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# In shift and capture both system clocks come from the tester at one
# frequency and phase, so paths between them are timed as synchronous.
# The flow mode keeps their hold for the same reason, so that the layout
# repairs it.
if {$mode ni {shift capture}} {
    set crossing_hold [expr {$mode eq "flow" ? "timed" : "false"}]
    bound_crossing clk_fabric clk_core $crossing_hold
    bound_crossing clk_core   clk_fabric $crossing_hold
}
bound_crossing tck      clk_core
bound_crossing clk_core tck

# The flow mode leaves the TAP's mode bits free. They are static while a
# mode is in use, so their paths are bounded by half a TCK period there.
if {$mode eq "flow"} {
    set_max_delay -ignore_clock_latency $tap_half -from [get_cells {u_tap.test_mode* u_tap.bist_mode*}]
}

