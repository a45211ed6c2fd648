# ----------------------------------------------------------------------
# flat_timing.tcl           Flat timing of the top with its lanes
# ----------------------------------------------------------------------
# Times in ps.

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_OUT)
file mkdir $reports
set started [clock seconds]

# The delay model of sign-off's timer
source $::env(FLAT_TIMER_SETUP)

# ======================================================================
# Netlists and views of one corner
# ======================================================================
# One corner a session, so that no clock latency mixes corners. The lane
# comes in as its own routed netlist, so every lane instance of the top
# becomes the lane's cells.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design bex_top

set lanes [get_cells -filter "ref_name == bex_lane" *]
if {[llength $lanes] == 0} {
    error "flat_timing.tcl: no bex_lane instance in the top netlist"
}

# ======================================================================
# Parasitics
# ======================================================================
# The top's file ends at the lane pins and each lane's file starts at
# them, so the two join across the boundary.
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}

# ======================================================================
# Constraints
# ======================================================================
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Where scan enable is held low, the top bounds the way into each lane's
# chain at the lane pins, which end no path when the lanes are flat. The
# same paths are bounded through those pins instead, by the top's period
# up to the pin and the half period that the lane's constraints give its
# chain inputs behind it.
if {$mode in {func bist}} {
    set chain_inputs {}
    foreach lane $lanes {
        lappend chain_inputs {*}[get_pins [get_full_name $lane]/scan_in*]
    }
    set core_period [get_property [get_clocks clk_core] period]
    set_max_delay -ignore_clock_latency [expr {1.5 * $core_period}] -through $chain_inputs
}

# The top constraints derate only the input buffer macros, because they
# see each lane through its timing view. Here the lane's own macros are
# timed in place and take the 10% of their typical-only view, as in the
# lane constraints.
set lane_macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46 */fakeregfile_64x64 */fakeregfile_128x64}]
if {[llength $lane_macros] != 4} {
    error "flat_timing.tcl: [llength $lane_macros] of the lane's four macro views found"
}
set_timing_derate -cell_delay -early 0.90 $lane_macros
set_timing_derate -cell_delay -late  1.10 $lane_macros
set_timing_derate -cell_check -early 1.10 $lane_macros
set_timing_derate -cell_check -late  1.10 $lane_macros

# ======================================================================
# Annotation
# ======================================================================
# A driver whose net reaches a load must carry extracted wires. Unused
# outputs (tie cells, spare sum and carry pins, trunk ends) have none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] > 0} {
        lappend bare $name
    }
}

# ======================================================================
# Slack
# ======================================================================
# Lane pins other than the clock, split into the scan chain ports and
# the data and control pins
set data_pins {}
set chain_pins {}
foreach pin [get_pins -of_objects $lanes] {
    set name [get_full_name $pin]
    if {[string match */clk_core $name]} {
        continue
    }
    if {[regexp {/scan_(in|out)\[} $name]} {
        lappend chain_pins $pin
    } else {
        lappend data_pins $pin
    }
}

# Rounded to 0.1 ps, so that a latch that borrows reads 0.0
proc picoseconds {value} {
    expr {round($value * 10.0) / 10.0}
}

proc worst_paths {side pins count} {
    set found {}
    foreach path [find_timing_paths -path_delay $side -through $pins -group_path_count $count -endpoint_path_count 1] {
        lappend found [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]
}

proc worst_through {side pins} {
    set paths [worst_paths $side $pins 1]
    if {[llength $paths] == 0} {
        return none
    }
    picoseconds [lindex $paths 0 0]
}

# Scan enable from its pin to the scan enables and clock gate test pins
# of both levels, timed in shift and capture alone
proc worst_from {side port} {
    set paths [find_timing_paths -path_delay $side -from [get_ports $port] -group_path_count 1]
    if {[llength $paths] == 0} {
        return none
    }
    picoseconds [get_property [lindex $paths 0] slack]
}

set figures [list \
    setup_wns    [picoseconds [worst_slack -max]] \
    setup_tns    [picoseconds [total_negative_slack -max]] \
    hold_wns     [picoseconds [worst_slack -min]] \
    hold_tns     [picoseconds [total_negative_slack -min]] \
    data_setup   [worst_through max $data_pins] \
    data_hold    [worst_through min $data_pins] \
    chain_setup  [worst_through max $chain_pins] \
    chain_hold   [worst_through min $chain_pins] \
    scan_en_setup [worst_from max scan_en] \
    scan_en_hold  [worst_from min scan_en]]

# ======================================================================
# Paths
# ======================================================================
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.txt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 100 -format end -digits 1 > $reports/hold_ends.txt

# Worst paths across a lane boundary, each listed once by endpoint, then
# the worst three of each kind with their clock paths
foreach {side name} {max setup min hold} {
    set out [open $reports/cross_$name.txt w]
    foreach {title pins} [list "lane data and control pins" $data_pins "lane scan chain ports" $chain_pins] {
        puts $out "$name slack through $title, ps"
        foreach path [worst_paths $side $pins 40] {
            puts $out [format "%8.1f  %s -> %s" {*}$path]
        }
        puts $out ""
    }
    close $out
    report_checks -path_delay $side -through $data_pins -group_path_count 3 -format full_clock -digits 1 >> $reports/cross_$name.txt
    report_checks -path_delay $side -through $chain_pins -group_path_count 3 -format full_clock -digits 1 >> $reports/cross_$name.txt
}
if {$mode in {shift capture}} {
    report_checks -path_delay max -from [get_ports scan_en] -group_path_count 3 -format full_clock -digits 1 > $reports/scan_en_setup.txt
    report_checks -path_delay min -from [get_ports scan_en] -group_path_count 3 -format full_clock -digits 1 > $reports/scan_en_hold.txt
}

# ======================================================================
# Summary
# ======================================================================
# Written last, so that a session that stops leaves none
set summary [open $reports/summary.txt w]
foreach {key value} [list \
        mode         $mode \
        corner       $corner \
        top_netlist  $::env(FLAT_TOP_NETLIST) \
        lane_netlist $::env(FLAT_LANE_NETLIST) \
        top_spef     $::env(FLAT_TOP_SPEF) \
        lane_spef    $::env(FLAT_LANE_SPEF) \
        sdc          $::env(FLAT_SDC) \
        lanes        [llength $lanes] \
        instances    [llength [get_cells -hierarchical *]] \
        unannotated  [llength $bare]] {
    puts $summary [format "%-16s %s" $key $value]
}
foreach name [lrange $bare 0 19] {
    puts $summary [format "%-16s %s" unannotated_pin $name]
}
foreach {key value} $figures {
    puts $summary [format "%-16s %s" $key $value]
}
puts $summary [format "%-16s %d" seconds [expr {[clock seconds] - $started}]]
close $summary
