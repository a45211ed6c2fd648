# ----------------------------------------------------------------------
# eco.tcl                   Metal-only change on the routed base
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] config.tcl]
read_db $::env(TOP_BASE)
set ::clock_tree_built 1
read_top_constraints
exclude_untimed_lanes
set_wire_rc -clock -layer M5
source $::env(TOP_ECO_PLAN)

set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]

# ======================================================================
# Connections
# ======================================================================
# Only wires change: no cell is added, removed, resized or moved. Each
# net whose pins change loses its wires and is routed again.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -start_incremental

set touched {}
proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name not found"
    }
    return $net
}

foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
}

set count 0
foreach connection $eco_connections {
    lassign $connection inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: instance $inst_name not found"
    }
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend touched [$old getName]
        $iterm disconnect
    }
    set net [eco_net $net_name]
    $net setDoNotTouch 0
    $iterm connect $net
    lappend touched $net_name
    incr count
}

# Revision bits: each tie of a pair takes the other's wire
foreach swap $eco_tie_swaps {
    lassign $swap high_name low_name high_net low_net
    set high [$block findInst $high_name]
    set low  [$block findInst $low_name]
    foreach inst [list $high $low] net [list $high_net $low_net] {
        $inst setDoNotTouch 0
        [eco_net $net] setDoNotTouch 0
    }
    [$high findITerm H] disconnect
    [$low findITerm L] disconnect
    [$high findITerm H] connect [eco_net $low_net]
    [$low findITerm L] connect [eco_net $high_net]
    lappend touched $high_net $low_net
    foreach inst [list $high $low] net [list $high_net $low_net] {
        $inst setDoNotTouch 1
        [eco_net $net] setDoNotTouch 1
    }
    incr count 2
}

set touched [lsort -unique $touched]
foreach name $touched {
    set net [eco_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $count pin connections changed, [llength $touched] nets routed again"

# The nets that the change left without pins go
set removed 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "eco: $removed empty nets removed"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt
global_connect

# ======================================================================
# Final views
# ======================================================================
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v

# ======================================================================
# Routed timing
# ======================================================================
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
foreach view_corner $corners {
    read_spef -corner $view_corner $results/6_final.spef
}
# The figures stand against the sign-off budgets, as the base's do
source /opt/signoff/sdc.tcl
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
report_checks -path_delay max -corner SS -through [get_nets $eco_island*] -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -corner FF -through [get_nets $eco_island*] -digits 1 > $reports/eco_hold.txt
