# ----------------------------------------------------------------------
# status_plan.tcl           ECO level 6: core reset pin into STATUS[8]
# ----------------------------------------------------------------------
# Sourced by eco.tcl on the routed base of level 5. Level 6 takes the
# registers' core reset state as the core's own state, synchronized, or
# the core reset pin, synchronized. Both synchronizers stand in the base,
# so one spare gate joins their outputs ahead of every functional user of
# the first, and the revision ties move from 5 to 6.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Synchronizer outputs
# ======================================================================
# The last stage of each synchronizer and its output net. A flop with QN
# only drives the complement of its state.
proc plan_sync_output {module} {
    set block [ord::get_db_block]
    set pattern [format {^u_ahb_regs\.%s\.stage\\?\[1\\?\]} $module]
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "plan: [llength $found] last stages of $module, not one"
    }
    set flop [lindex $found 0]
    set output ""
    foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq ""} {
        error "plan: [$flop getName] drives no net"
    }
    set pin [[$output getMTerm] getName]
    if {$pin ni {Q QN}} {
        error "plan: [$flop getName] drives from pin $pin"
    }
    puts [format "plan: %s is %s, %s drives %s" $module [$flop getName] $pin [[$output getNet] getName]]
    return [list $flop [$output getNet] [expr {$pin eq "QN"}]]
}

lassign [plan_sync_output u_core_reset_sync] state_flop state_net state_inverted
lassign [plan_sync_output u_core_pin_sync]   pin_flop   pin_net   pin_inverted

# ======================================================================
# Functional users
# ======================================================================
# A load that only carries scan data stays on the synchronizer: a scan
# input, a lockup latch, a scan output, or a buffer or inverter that feeds
# only such loads.
proc plan_scan_only {net} {
    foreach term [$net getBTerms] {
        if {![string match scan_out* [$term getName]]} {
            return 0
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} continue
        if {[string match DLL* $master] && $pin eq "D"} continue
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![plan_scan_only [$out getNet]]} {
                    return 0
                }
            }
            continue
        }
        return 0
    }
    return 1
}

set users {}
set kept  {}
foreach iterm [$state_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set pin    [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    set scan 0
    if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        set scan 1
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set out ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal]} { set out [$candidate getNet] }
        }
        set scan [expr {$out ne "" && $out ne "NULL" && [plan_scan_only $out]}]
    }
    if {$scan} {
        lappend kept [list [$inst getName] $pin]
    } else {
        lappend users [list [$inst getName] $pin]
    }
}
foreach term [$state_net getBTerms] {
    error "plan: [$state_net getName] reaches port [$term getName]"
}
if {[llength $users] == 0} {
    error "plan: [$state_net getName] has no functional user"
}
puts "plan: [llength $users] functional users move, [llength $kept] scan loads stay: $kept"

# ======================================================================
# Spare gate
# ======================================================================
# With both synchronizers on QN, the new net carries the complement of
# (state or pin), that is the AND of the two nets, which an AO22 with its
# B inputs left on the island's tie-low gives. Other polarities would need
# a second gate and are refused.
if {!$state_inverted || !$pin_inverted} {
    error "plan: synchronizer outputs of polarity $state_inverted $pin_inverted, not both inverted"
}

proc plan_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set user_insts {}
foreach user $users {
    lappend user_insts [$block findInst [lindex $user 0]]
}
lassign [plan_centre $user_insts] users_x users_y
lassign [plan_centre [list $state_flop]] state_x state_y
lassign [plan_centre [list $pin_flop]] pin_x pin_y

set spare ""
set best 1e18
foreach inst [$block getInsts] {
    if {![regexp {^(spare_r\d+_c\d+)_ao22$} [$inst getName] -> island]} continue
    set free 1
    foreach pin {A1 A2 B1 B2} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![string match "spare_*_tied_*" [$net getName]]} { set free 0 }
    }
    if {!$free} continue
    lassign [plan_centre [list $inst]] x y
    set distance [expr {abs($x - $state_x) + abs($y - $state_y) + abs($x - $pin_x) + abs($y - $pin_y) \
                        + abs($x - $users_x) + abs($y - $users_y)}]
    if {$distance < $best} {
        set best $distance
        set spare $inst
        set eco_island $island
    }
}
if {$spare eq ""} {
    error "plan: no free spare AO22"
}
lassign [plan_centre [list $spare]] spare_x spare_y
puts [format "plan: %s at (%.2f, %.2f) um; state flop %.1f um, pin flop %.1f um, users' centre %.1f um away" \
    [$spare getName] [expr {$spare_x / $dbu}] [expr {$spare_y / $dbu}] \
    [expr {(abs($spare_x - $state_x) + abs($spare_y - $state_y)) / $dbu}] \
    [expr {(abs($spare_x - $pin_x) + abs($spare_y - $pin_y)) / $dbu}] \
    [expr {(abs($spare_x - $users_x) + abs($spare_y - $users_y)) / $dbu}]]

set joined ${eco_island}_eco_core_out_of_reset
set eco_nets [list $joined]
set eco_connections [list \
    [list [$spare getName] A1 [$state_net getName]] \
    [list [$spare getName] A2 [$pin_net getName]] \
    [list [$spare getName] Y $joined]]
foreach user $users {
    lappend eco_connections [list {*}$user $joined]
}

# ======================================================================
# Revision
# ======================================================================
source [file join [file dirname [info script]] revision.tcl]
set eco_tie_swaps [revision_tie_swaps $::env(ECO_BASE_REVISION) $::env(ECO_REVISION)]
