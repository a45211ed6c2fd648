# ----------------------------------------------------------------------
# cts.tcl                   Core trunk, clock trees and timing repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] config.tcl]
read_db $::env(TOP_PLACED)
read_top_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc clock_buffer {name master net_in x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    [$inst findITerm A] connect $net_in
    set out [odb::dbNet_create $::block "${name}_out"]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $out
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ======================================================================
# Sinks of the core clock
# ======================================================================
# The input buffer banks' clock gates (specification, section 10.1) come
# off the net here and go onto the register tree once it stands, in the
# place of a leaf buffer, so that the tree builder does not give the banks
# a macro tree of their own, clocked apart from their flops. A bank with
# no gate in front comes off the net itself.
proc drives_bank {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return 0
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        return 0
    }
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "fakeram7_256x256"} {
            return 1
        }
    }
    return 0
}

set core_net [[$block findBTerm clk_core] getNet]
set lanes {}
set banks {}
set sinks {}
foreach iterm [$core_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "bex_lane"} {
        lappend lanes $iterm
    } elseif {[$master getName] eq "fakeram7_256x256" || [drives_bank [$iterm getInst]]} {
        lappend banks $iterm
    } else {
        lappend sinks $iterm
    }
}
foreach iterm [concat $lanes $banks $sinks] {
    $iterm disconnect
}
puts "cts: clk_core has [llength $sinks] register pins, [llength $lanes] lanes and [llength $banks] banks"

# ======================================================================
# Core trunk
# ======================================================================
# The root stands over the clock pin in the centre channel. Two spines of
# repeaters leave it: one runs along the south band, under the lanes'
# clock pins, and one rises through the centre channel and runs along the
# north band. Each tap hangs off the nearest repeater of its spine.
lassign [pin_centre [lindex [[$block findBTerm clk_core] getBPins] 0]] root_x root_y
set trunk_buffer BUFx12f_ASAP7_75t_L
set core_y       [microns [[$block getCoreArea] yMin]]
set lane_top     [microns [[[$block findInst u_lane0] getBBox] yMax]]
set die_top      [microns [[$block getDieArea] yMax]]
set die_width    [microns [[$block getDieArea] xMax]]
set south_y      [expr {$core_y + 3.0}]
set north_y      [expr {($lane_top + $die_top) / 2.0}]
set repeater     60.0

set root [clock_buffer clk_core_root $trunk_buffer $core_net $root_x [expr {$core_y + 1.0}]]

# A chain of repeaters through the given points, each point's net returned
proc spine {name net points} {
    set stops {}
    set number 0
    foreach point $points {
        lassign $point x y
        set net [clock_buffer ${name}_[incr number] $::trunk_buffer $net $x $y]
        lappend stops [list $x $y $net]
    }
    return $stops
}

proc points_along {x0 x1 y step} {
    set points {}
    set count [expr {max(1, int(ceil(abs($x1 - $x0) / $step)))}]
    for {set n 1} {$n <= $count} {incr n} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * $n / double($count)}] $y]
    }
    return $points
}

set stops [spine clk_core_south_west $root [points_along $root_x 40.0 $south_y $repeater]]
set west_end [lindex $stops end 2]
set stops [concat $stops [spine clk_core_south_east $root [points_along $root_x [expr {$die_width - 40.0}] $south_y $repeater]]]
set riser [spine clk_core_riser $root [lmap point [points_along $south_y $north_y $root_x $repeater] {
    lreverse $point
}]]
set top_stop [lindex $riser end 2]
set stops [concat $stops [spine clk_core_north_west $top_stop [points_along $root_x 30.0 $north_y $repeater]]]
set stops [concat $stops [spine clk_core_north_east $top_stop [points_along $root_x [expr {$die_width - 30.0}] $north_y $repeater]]]
set stops [concat $stops [spine clk_core_west $west_end [list \
    [list 40.0 [expr {$south_y + ($lane_top - $south_y) / 3.0}]] \
    [list 40.0 [expr {$south_y + 2.0 * ($lane_top - $south_y) / 3.0}]]]]]

proc nearest_stop {x y} {
    set best ""
    set nearest 1e9
    foreach stop $::stops {
        lassign $stop sx sy net
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $net
        }
    }
    return $best
}

# Lane taps, one under each lane's clock pin
set lane_taps {}
foreach iterm $lanes {
    set lane [$iterm getInst]
    lassign [pin_centre $iterm] x y
    set tap [clock_buffer "[$lane getName]_clock" $trunk_buffer [nearest_stop $x $south_y] $x [expr {$south_y + 2.0}]]
    $iterm connect $tap
    lappend lane_taps $iterm
}

# Register regions: eight stretches of the north band, the west column and
# the south band in two halves. Each register goes to the nearest tap.
set taps {}
for {set n 0} {$n < 8} {incr n} {
    lappend taps [list north$n [expr {$die_width * (2 * $n + 1) / 16.0}] $north_y]
}
lappend taps [list west  30.0 [expr {($south_y + $lane_top) / 2.0}]]
lappend taps [list south0 150.0 [expr {$south_y + 1.0}]]
lappend taps [list south1 430.0 [expr {$south_y + 1.0}]]

set tap_nets {}
foreach tap $taps {
    lassign $tap name x y
    set buffer clk_core_$name
    set net [clock_buffer $buffer $trunk_buffer [nearest_stop $x $y] $x $y]
    dict set tap_net $name $net
    dict set tap_at $name [list $x $y]
    dict set tap_sinks $name {}
    lappend tap_nets [$net getName]
}
foreach iterm $sinks {
    lassign [pin_centre $iterm] x y
    set best ""
    set nearest 1e9
    dict for {name at} $tap_at {
        lassign $at tx ty
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $name
        }
    }
    $iterm connect [dict get $tap_net $best]
    dict lappend tap_sinks $best "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
dict for {name pins} $tap_sinks {
    puts "cts: tap $name drives [llength $pins] register pins"
    if {[llength $pins] == 0} {
        set net [dict get $tap_net $name]
        odb::dbInst_destroy [$block findInst clk_core_$name]
        odb::dbNet_destroy $net
        set tap_nets [lsearch -all -inline -not -exact $tap_nets clk_core_${name}_out]
        set tap_sinks [dict remove $tap_sinks $name]
    }
}

# ======================================================================
# Clock trees
# ======================================================================
# The fabric and test clocks get plain trees from their pins
foreach port {clk_fabric tck} {
    lappend tap_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis -clk_nets $tap_nets \
    -root_buf $trunk_buffer \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -max_skew 20

# ======================================================================
# Input buffer macros on the register tree
# ======================================================================
# Each bank's clock pin takes a leaf buffer of its own beside it, fed from
# the net that feeds the leaf of the nearest core register. Hung on that
# leaf itself, the bank's 25 fF clock pin slowed the edge at every collar
# register on the same leaf (58.4 ps at TT against the limit of 60).
set bank_leaf 0
foreach iterm $banks {
    lassign [pin_centre $iterm] x y
    set best "NULL"
    set nearest 1e9
    foreach candidate [get_cells -quiet u_in_buffer.*] {
        set inst [sta::sta_to_db_inst $candidate]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        lassign [pin_centre $clock] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best [$clock getNet]
        }
    }
    set leaf_driver "NULL"
    foreach candidate [$best getITerms] {
        if {[$candidate isOutputSignal]} {
            set leaf_driver [$candidate getInst]
        }
    }
    set feed [[$leaf_driver findITerm A] getNet]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        # The bank's 25 fF clock pin takes the strongest gate, as a leaf
        # buffer would be sized, since repair leaves clock nets alone.
        set gate [$iterm getInst]
        $gate swapMaster [$::db findMaster ICGx8DC_ASAP7_75t_L]
        [[$gate findITerm GCLK] getNet] setSigType CLOCK
        $iterm connect $feed
        puts [format "cts: gate %s fed from %s beside the leaf of %s, %.1f um away" \
            [[$iterm getInst] getName] [$feed getName] [$best getName] $nearest]
        continue
    }
    set leaf [clock_buffer clkbuf_bank_$bank_leaf [[$leaf_driver getMaster] getName] $feed [expr {$x + 1.0}] $y]
    $iterm connect $leaf
    puts [format "cts: %s on clkbuf_bank_%d, fed from %s beside the leaf of %s, %.1f um away" \
        [[$iterm getInst] getName] $bank_leaf [$feed getName] [$best getName] $nearest]
    incr bank_leaf
}

# ======================================================================
# Balance
# ======================================================================
# A lane's own tree lies inside it, and its Liberty view gives that
# insertion delay, so a lane's clock pin should see the clock that much
# ahead of the top's registers. Delay cells ahead of each tap bring every
# register region, and each lane with its insertion, to the latest of
# them at the slow corner.
set ::clock_tree_built 1
read_top_constraints
set lanes_untimed [exclude_untimed_lanes]
estimate_parasitics -placement
set insertion [lane_insertion]

# Mean arrival over a sample of a tap's register clock pins
proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach name [lrange $pins 0 63] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$total / max(1, $count)}]
}

proc branch_arrivals {} {
    set arrivals {}
    dict for {name pins} $::tap_sinks {
        if {[llength $pins] > 0} {
            dict set arrivals clk_core_$name [mean_arrival $pins]
        }
    }
    foreach iterm [expr {$::lanes_untimed ? {} : $::lane_taps}] {
        set lane [[$iterm getInst] getName]
        dict set arrivals ${lane}_clock \
            [expr {[get_property [get_pins $lane/clk_core] arrival_max_rise] + $::insertion}]
    }
    return $arrivals
}

# The target is the latest branch as the trees stand. A branch takes
# delay cells while it is early by more than half of one.
set delay_cell BUFx2_ASAP7_75t_R
set arrivals [branch_arrivals]
dict for {tap arrival} $arrivals {
    puts [format "cts: %-22s %6.1f ps before balance" $tap $arrival]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set step_delay 15.0
set added 0
for {set round 0} {$round < 16} {incr round} {
    set padded 0
    dict for {tap arrival} $arrivals {
        if {$target - $arrival > 0.5 * $step_delay} {
            set box [[$block findInst $tap] getBBox]
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $tap/A] \
                -location [list [microns [$box xMin]] [microns [$box yMin]]] \
                -buffer_name ${tap}_delay -net_name ${tap}_delay
            incr padded
        }
    }
    if {$padded == 0} {
        break
    }
    incr added $padded
    estimate_parasitics -placement
    set before $arrivals
    set arrivals [branch_arrivals]
    # the delay of one cell, from the branches that took one this round
    set gains {}
    dict for {tap arrival} $arrivals {
        set gain [expr {$arrival - [dict get $before $tap]}]
        if {$gain > 1.0} {
            lappend gains $gain
        }
    }
    if {[llength $gains] > 0} {
        set step_delay [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
    }
}
dict for {tap arrival} $arrivals {
    puts [format "cts: %-22s %6.1f ps" $tap $arrival]
}
puts [format "cts: target %.1f ps, %d delay cells of about %.1f ps, lanes counted with %.1f ps inside" \
    $target $added $step_delay $insertion]

# ======================================================================
# Fabric balance
# ======================================================================
# In shift and capture both system clocks come from the tester in phase,
# and paths between them are timed as one clock. The fabric tree, far
# smaller, waits at its pin until it matches the core registers.
proc clock_mean {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match u_lane* [get_full_name $pin]]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / max(1, $count)}]
}

set fabric_net [[$block findBTerm clk_fabric] getNet]
set core_mean  [clock_mean clk_core]
for {set step 0} {$step < 24} {incr step} {
    if {$core_mean - [clock_mean clk_fabric] < 10.0} {
        break
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $fabric_net -buffer_name clk_fabric_delay -net_name clk_fabric_delay
    set fabric_net [[$block findBTerm clk_fabric] getNet]
    estimate_parasitics -placement
}
puts [format "cts: fabric registers at %.1f ps, core registers at %.1f ps, %d delay cells" \
    [clock_mean clk_fabric] [clock_mean clk_core] $step]
detailed_placement

# ======================================================================
# Timing repair at the slow and fast corners
# ======================================================================
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5.0 -skip_pin_swap
detailed_placement
check_placement -verbose

# ======================================================================
# Reports
# ======================================================================
estimate_parasitics -placement
set reports $results/reports
file mkdir $reports
set summary [open $reports/summary.txt w]
foreach view_corner $corners {
    foreach side {max min} {
        puts $summary [format "%s %s worst slack %.1f ps, total negative %.1f ps" $view_corner $side \
            [worst_slack -corner $view_corner -$side] [total_negative_slack -corner $view_corner -$side]]
    }
    report_checks -path_delay max -corner $view_corner -group_path_count 10 -digits 1 \
        -format full_clock_expanded > $reports/setup_$view_corner.txt
    report_checks -path_delay min -corner $view_corner -group_path_count 10 -digits 1 \
        -format full_clock_expanded > $reports/hold_$view_corner.txt
}
close $summary
report_clock_skew -digits 1 > $reports/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

write_db  $results/4_cts.odb
write_def $results/4_cts.def
