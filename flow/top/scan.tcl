# ----------------------------------------------------------------------
# scan.tcl                  Top scan flop swap and chain stitching
# ----------------------------------------------------------------------

source flow/common/scan.tcl

# The TAP holds test mode during shift, and the BIST mode copies in the
# core domain are held by case analysis in every mode, so none of them may
# shift. A synchronizer's first stage stays a plain flop, so that it feeds
# its second stage alone.
set scan_excluded {
    {^u_tap\.}
    {^u_bist_mode_sync\.}
    {\.u_mode_sync\.}
    {_sync\.stage\\?\[0\\?\]}
}

proc scan_excluded {name} {
    foreach pattern $::scan_excluded {
        if {[regexp $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ======================================================================
# Flop swap
# ======================================================================
proc top_scan_swap {enable_port} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set kept    0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
            continue
        }
        set name [$inst getName]
        if {[scan_excluded $name]} {
            incr kept
            continue
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped, $kept kept out of the chains"
}

# ======================================================================
# Chain stitching
# ======================================================================
# The clock port behind a clock pin, through buffers and gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return "none"
}

proc lane_pin {lane name} {
    foreach iterm [$lane getITerms] {
        if {[[$iterm getMTerm] getName] eq $name} {
            return $iterm
        }
    }
    error "scan: [$lane getName] has no pin $name"
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# A lockup latch on the launching clock, beside the cell at 'near'
proc lockup_latch {name data clock near} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
    [$latch findITerm D] connect $data
    [$latch findITerm CLK] connect $clock
    set output [new_net "${name}_q"]
    [$latch findITerm Q] connect $output
    lassign $near x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return [list $latch $output]
}

proc location_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin]
}

# Just below a lane's pin, in the south band
proc below_pin {iterm} {
    set box [$iterm getBBox]
    set row [[lindex [[ord::get_db_block] getRows] 0] getSite]
    list [$box xMin] [expr {[$box yMin] - 4 * [$row getHeight]}]
}

proc top_scan_stitch {chains lane_chains max_hop work report} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Scan flops with their places and clocks, for the planner
    set flops [open $work/scan_flops.tsv w]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [inst_centre $inst] x y
        set clock [clock_source [$inst findITerm CLK]]
        set clock_of([$inst getName]) $clock
        puts $flops [format "%s\t%.3f\t%.3f\t%s" [$inst getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock]
    }
    close $flops

    set lanes {}
    set lane_boxes {}
    for {set lane 0} {$lane < 4} {incr lane} {
        set inst [$block findInst u_lane$lane]
        lappend lanes $inst
        set box [$inst getBBox]
        lappend lane_boxes [format "%.3f,%.3f,%.3f,%.3f" \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    # Each chain's lane output pin, where its tail starts, and input pin,
    # where its head ends
    foreach {file pin} {scan_pins.tsv scan_out scan_inputs.tsv scan_in} {
        set pins [open $work/$file w]
        for {set chain 0} {$chain < $chains} {incr chain} {
            set lane [lindex $lanes [expr {$chain / 15}]]
            set box [[lane_pin $lane "$pin\[[expr {$chain % 15}]\]"] getBBox]
            puts $pins [format "%d %.3f %.3f" $chain \
                [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        }
        close $pins
    }

    puts [exec python3 flow/top/scan_plan.py $work/scan_flops.tsv $lane_chains $work/scan_plan.tsv \
        --pins $work/scan_pins.tsv --inputs $work/scan_inputs.tsv --chains $chains --max-hop $max_hop \
        --lanes {*}$lane_boxes]

    set lane_length {}
    set file [open $lane_chains]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain\s+(\d+)\s+cells\s+(\d+)} $line -> number cells]} {
            dict set lane_length $number $cells
        }
    }
    close $file

    set plan {}
    set file [open $work/scan_plan.tsv]
    while {[gets $file line] >= 0} {
        lassign [split $line "\t"] chain share name
        dict lappend plan "$chain,$share" $name
    }
    close $file

    set out [open $report w]
    set lockups 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set lane      [lindex $lanes [expr {$chain / 15}]]
        set lane_pos  [expr {$chain % 15}]
        set lane_in   [lane_pin $lane "scan_in\[$lane_pos\]"]
        set lane_out  [lane_pin $lane "scan_out\[$lane_pos\]"]
        set lane_clk  [[lane_pin $lane clk_core] getNet]
        set in_term   [$block findBTerm "scan_in\[$chain\]"]
        set out_term  [$block findBTerm "scan_out\[$chain\]"]
        set head {}
        set tail {}
        if {[dict exists $plan "$chain,head"]} { set head [dict get $plan "$chain,head"] }
        if {[dict exists $plan "$chain,tail"]} { set tail [dict get $plan "$chain,tail"] }

        $lane_in disconnect
        $lane_out disconnect
        set entries [list "scan_in\[$chain\] port"]
        set previous [$in_term getNet]
        set previous_inst ""
        set previous_clock ""
        set count 0

        foreach part {head tail} {
            if {$part eq "tail"} {
                # Into the lane through a lockup latch on the launching
                # clock, at the lane's pin, so that the long wire runs to the
                # latch, which holds the data for the other half period.
                if {$previous_inst ne ""} {
                    lassign [lockup_latch "scan_lockup_${chain}_in" $previous \
                        [[$previous_inst findITerm CLK] getNet] [below_pin $lane_in]] latch previous
                    lappend entries "[$latch getName] latch [clock_source [$latch findITerm CLK]]"
                    incr lockups
                }
                $lane_in connect $previous
                lappend entries "[$lane getName]/scan_in\[$lane_pos\] lane"
                lappend entries "[$lane getName]/scan_out\[$lane_pos\] lane"

                # Out of the lane through a second one, at the lane's pin,
                # or beside the first tail flop where that stands far away
                set from_lane [new_net "scan_lane_${chain}_out"]
                $lane_out connect $from_lane
                set near [below_pin $lane_out]
                if {[llength $tail] > 0} {
                    set first [location_of [$block findInst [lindex $tail 0]]]
                    if {abs([lindex $first 0] - [lindex $near 0]) + abs([lindex $first 1] - [lindex $near 1]) > 100 * $dbu} {
                        set near $first
                    }
                }
                lassign [lockup_latch "scan_lockup_${chain}_out" $from_lane $lane_clk $near] latch previous
                lappend entries "[$latch getName] latch clk_core"
                incr lockups
                set previous_inst ""
                set previous_clock ""
            }
            foreach name [set $part] {
                set inst  [$block findInst $name]
                set clock $clock_of($name)
                # A change of clock takes a lockup latch on the launching one
                if {$previous_clock ne "" && $clock ne $previous_clock} {
                    lassign [lockup_latch "scan_lockup_${chain}_[incr lockups]" $previous \
                        [[$previous_inst findITerm CLK] getNet] [location_of $previous_inst]] latch previous
                    lappend entries "[$latch getName] latch $previous_clock"
                }
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $previous
                lappend entries "$name flop $clock"
                set previous       [output_net $inst QN]
                set previous_inst  $inst
                set previous_clock $clock
                incr count
            }
        }

        # The last cell drives scan_out, which the port buffer then isolates
        set old [$out_term getNet]
        $out_term disconnect
        $out_term connect $previous
        if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
        lappend entries "scan_out\[$chain\] port"

        set cells [expr {$count + [dict get $lane_length $lane_pos]}]
        puts $out [format "chain %2d  cells %5d  top %4d  lane %s chain %2d of %d" \
            $chain $cells $count [$lane getName] $lane_pos [dict get $lane_length $lane_pos]]
        foreach entry $entries {
            puts $out "  $entry"
        }
    }
    close $out
    puts "scan: $chains chains stitched with $lockups lockup latches"
}
