# ----------------------------------------------------------------------
# route.tcl                 Global and detailed route, fill, final views
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] config.tcl]
read_db $::env(TOP_CTS)
set ::clock_tree_built 1
read_top_constraints
exclude_untimed_lanes
set_wire_rc -clock -layer M5

set reports $results/reports
file mkdir $reports

# ======================================================================
# Global route
# ======================================================================
# Signals and clocks stay on M2 to M7. M8 and M9 carry the supply alone.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# ======================================================================
# Repair on routed parasitics
# ======================================================================
# Routed parasitics from sign-off's extraction differ from the global
# route's by some picoseconds either way, so setup keeps a margin too.
set setup_margin 15.0

# Flat timing counts the strip outputs from the mean arrival over every
# register, which the lanes' registers set 66 ps before the top's own mean
# at SS, so the routed repair takes that much more on the strip outputs.
source /opt/signoff/sdc.tcl
set_output_delay {*}[at_mean_arrival clk_core] -max [expr {285.0 + 66.0}] \
    [get_ports {out*_valid out*_last out*_data[*]}]
set hold_margin  5.0
source $::env(TOP_REPAIR_SETUP)
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Setup repair may take out the buffer of an input port; each port that
# drives logic gets one back
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$term getName] in {clk_core clk_fabric tck}} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    puts "route: [$term getName] buffered again"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
        -buffer_name input_again -net_name input_again
}
detailed_placement
check_placement -verbose

# The repaired netlist is routed afresh, which leaves less overflow than an
# incremental route around the changed nets
global_route -congestion_report_file $reports/congestion_repair.rpt -verbose

estimate_parasitics -global_routing
set summary [open $reports/global_route.txt w]
foreach view_corner $corners {
    foreach side {max min} {
        puts $summary [format "%s %s worst slack %.1f ps, total negative %.1f ps" $view_corner $side \
            [worst_slack -corner $view_corner -$side] [total_negative_slack -corner $view_corner -$side]]
    }
}
close $summary

# ======================================================================
# Detailed route
# ======================================================================
set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# ======================================================================
# Repair on extracted wires
# ======================================================================
# The global route's estimate of the dealer's product paths was short by
# up to 30 ps against the extracted wires, so one round repairs them on the
# extraction and routes the changed nets again. Pin swaps are allowed here,
# so that the repair may also rebuild the logic of those cones.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_routed.spef
foreach view_corner $corners {
    read_spef -corner $view_corner $results/6_routed.spef
}
puts [format "route: extracted, SS setup %.1f ps, FF hold %.1f ps" \
    [worst_slack -corner SS -max] [worst_slack -corner FF -min]]
global_route -start_incremental
repair_timing -setup -setup_margin 5.0
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_pin_swap

# Hold buffers placed in earlier rounds against estimated wires can leave
# an input port's path short of setup at SS while its hold at FF keeps
# 50 ps or more (in_data into the input buffer's registers). Each hold
# buffer on a path within the setup margin is swapped for the next faster
# buffer while the hold slack at its output still covers the margin. Nets
# stay as they are, so their extracted wires still hold. The margin covers
# flat timing, which read two of these ends 1.6 ps worse than the top
# alone.
set faster [dict create]
foreach vt {R L SL} {
    dict set faster BUFx4_ASAP7_75t_$vt BUFx3_ASAP7_75t_$vt
    dict set faster BUFx3_ASAP7_75t_$vt BUFx2_ASAP7_75t_$vt
}
# The smallest buffer goes on to the faster flavours, as on the lane's
# crossbar links (xout_valid into the crossbar's selects), where three of
# them stood on a path that missed setup by 0.1 ps with hold to spare.
dict set faster BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
dict set faster BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
set swapped 0
for {set pass 0} {$pass < 4} {incr pass} {
    set names {}
    foreach path [find_timing_paths -path_delay max -corner SS -slack_max 5.0 -group_path_count 200 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_property $pin instance]
            if {[string match hold* [get_full_name $cell]] && [dict exists $faster [get_property $cell ref_name]]} {
                lappend names [get_full_name $cell]
            }
        }
    }
    set touched 0
    foreach name [lsort -unique $names] {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        replace_cell $cell [dict get $faster $master]
        set hold [get_property [get_pins $name/Y] slack_min]
        if {$hold eq "" || $hold eq "INF" || $hold >= $hold_margin} {
            incr touched
        } else {
            replace_cell $cell $master
        }
    }
    incr swapped $touched
    if {!$touched} break
}
puts [format "route: %d hold buffers made faster, SS setup %.1f ps, FF hold %.1f ps" $swapped \
    [worst_slack -corner SS -max] [worst_slack -corner FF -min]]

# A hold buffer that is already of the fastest flavour and still stands on
# a path that misses setup is taken out where the hold slack at its output,
# less its own fast delay, keeps twice the margin. At 667 ps six of them
# stood on in_data into the input buffer's pin registers, 170 ps at SS,
# while hold at FF kept 47 ps.
proc fast_delay {name} {
    set delay 1e9
    foreach edge {rise fall} {
        set out [get_property [get_pins $name/Y] arrival_min_$edge]
        set in  [get_property [get_pins $name/A] arrival_min_$edge]
        if {$out ne "" && $in ne "" && $out ne "INF" && $in ne "INF"} {
            set delay [expr {min($delay, $out - $in)}]
        }
    }
    return $delay
}
set removed 0
for {set pass 0} {$pass < 4} {incr pass} {
    # One buffer a failing path each pass, the one with most hold to
    # spare, so that each removal is judged with the earlier ones gone
    set batch {}
    foreach path [find_timing_paths -path_delay max -corner SS -slack_max 5.0 -group_path_count 200 -endpoint_path_count 1] {
        set best ""
        set best_spare 0.0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_property $pin instance]
            set name [get_full_name $cell]
            if {![string match hold* $name] || [dict exists $faster [get_property $cell ref_name]]} continue
            set hold [get_property [get_pins $name/Y] slack_min]
            set delay [fast_delay $name]
            if {$hold eq "" || $hold eq "INF" || $delay >= 1e9} continue
            set spare [expr {$hold - $delay - 2.0 * $hold_margin}]
            if {$spare >= $best_spare} {
                set best $name
                set best_spare $spare
            }
        }
        if {$best ne "" && [lsearch -exact $batch $best] < 0} {
            lappend batch $best
        }
    }
    if {![llength $batch]} break
    remove_buffers {*}$batch
    incr removed [llength $batch]
}
puts [format "route: %d hold buffers taken off failing paths, SS setup %.1f ps, FF hold %.1f ps" $removed \
    [worst_slack -corner SS -max] [worst_slack -corner FF -min]]

# A register whose clock comes early and whose own paths have slack to
# spare takes a buffer ahead of its clock pin. The dealer's queue_full
# was clocked 100 ps before the registers that feed it and missed setup
# by 10 ps, while the paths it starts kept 48 ps and its hold 35 ps. The
# buffer is the fastest flavour of BUFx2 that meets setup, from about 12
# ps at SS (SLVT) to 25 ps (RVT), and must leave the register's hold at FF
# 8 ps or more; a register whose hold cannot give up the fastest one's
# delay keeps its clock.
set skew_buffers {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set skew_need   20.0
set skew_hold   8.0
set skew_fast   8.0
foreach path [find_timing_paths -path_delay max -corner SS -slack_max -0.5 -group_path_count 20 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set cell [get_property $pin instance]
    set clock_pins [get_pins -quiet -of $cell -filter "name == CLK"]
    if {![llength $clock_pins] || ![string match {*DF*} [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    set endpoint [get_full_name $pin]
    set out [find_timing_paths -from $cell -path_delay max -corner SS]
    set in  [find_timing_paths -to $cell -path_delay min -corner FF]
    set out_slack [expr {[llength $out] ? [get_property [lindex $out 0] slack] : 1e9}]
    set in_slack  [expr {[llength $in]  ? [get_property [lindex $in 0] slack]  : 1e9}]
    if {$out_slack < $skew_need + 10.0 || $in_slack < $skew_hold + $skew_fast} {
        puts "route: $name keeps its clock (out $out_slack, hold $in_slack)"
        continue
    }
    set buffer skew_[string map {. _ [ _ ] _ $ _} $name]
    insert_buffer -buffer_cell [lindex $skew_buffers 0] -load_pins $clock_pins \
        -buffer_name $buffer -net_name skew_clock
    # The buffer's name takes a number after the one given
    set buffer [get_full_name [get_cells ${buffer}*]]
    foreach master $skew_buffers {
        replace_cell [get_cells $buffer] $master
        set setup [get_property [get_pins $endpoint] slack_max]
        set hold  [get_property [get_pins $endpoint] slack_min]
        if {$hold < $skew_hold} {
            set index [lsearch $skew_buffers $master]
            replace_cell [get_cells $buffer] [lindex $skew_buffers [expr {max(0, $index - 1)}]]
            break
        }
        if {$setup >= 0.0} break
    }
    set setup [get_property [get_pins $endpoint] slack_max]
    set hold  [get_property [get_pins $endpoint] slack_min]
    puts [format "route: %s clock delayed by %s (setup %.1f, out %.1f, hold %.1f ps)" $name \
        [get_property [get_cells $buffer] ref_name] $setup $out_slack $hold]
}
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
file rename -force $reports/route_drc.rpt $reports/route_drc_first.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

# ======================================================================
# Fill
# ======================================================================
# Every row is filled, decaps first where there is room, each gap with the
# cells of its neighbours' threshold flavour, since the implant layers must
# run on unbroken.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ======================================================================
# Final views
# ======================================================================
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v

# ======================================================================
# Routed timing
# ======================================================================
# The slack at global route is an estimate well below the extracted one,
# so the routed figures come from the extracted wires, a corner at a time.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
foreach view_corner $corners {
    read_spef -corner $view_corner $results/6_final.spef
}

# The figures stand against the sign-off budgets, so the strip outputs take
# back their own 285 ps.
set_output_delay {*}[at_mean_arrival clk_core] -max 285.0 \
    [get_ports {out*_valid out*_last out*_data[*]}]
set summary [open $reports/route_timing.txt w]
foreach view_corner $corners {
    foreach side {max min} {
        puts $summary [format "%s %s worst slack %.1f ps, total negative %.1f ps" $view_corner $side \
            [worst_slack -corner $view_corner -$side] [total_negative_slack -corner $view_corner -$side]]
    }
}
close $summary
