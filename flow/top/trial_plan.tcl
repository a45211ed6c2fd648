# ----------------------------------------------------------------------
# trial_plan.tcl            Trial metal-only change on the final top
# ----------------------------------------------------------------------
# Sourced by eco.tcl on the final layout. The trial inverts one top output
# through the nearest free spare inverter and moves the revision to the
# next on the revision cells. It is not released.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set port_name $::env(TRIAL_PORT)

# ======================================================================
# Port buffer and spare
# ======================================================================
set term [$block findBTerm $port_name]
if {$term eq "NULL" || [$term getIoType] ne "OUTPUT"} {
    error "trial: $port_name is no output of the top"
}
set buffer ""
foreach iterm [[$term getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
}
if {$buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    error "trial: $port_name has no port buffer"
}
set logic_net [[$buffer findITerm A] getNet]
lassign [$buffer getLocation] buffer_x buffer_y

set spare ""
set best 1e12
foreach inst [$block getInsts] {
    if {![regexp {^(spare_r\d+_c\d+)_inv_\d+$} [$inst getName] -> island]} continue
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL" || ![string match "spare_*_tied_*" [$input_net getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$distance < $best} {
        set best $distance
        set spare $inst
        set eco_island $island
    }
}
if {$spare eq ""} {
    error "trial: no free spare inverter"
}
puts [format "trial: %s inverted by %s, %.2f um from its port buffer %s" $port_name \
    [$spare getName] [expr {double($best) / $dbu}] [$buffer getName]]

set inverted ${eco_island}_eco_[string map {[ _ ] {}} $port_name]_n
set eco_nets [list $inverted]
set eco_connections [list \
    [list [$spare getName] A [$logic_net getName]] \
    [list [$spare getName] Y $inverted] \
    [list [$buffer getName] A $inverted]]

# ======================================================================
# Revision of the base to the next
# ======================================================================
source [file join [file dirname [info script]] revision.tcl]
set eco_tie_swaps [revision_tie_swaps $::env(ECO_BASE_REVISION) $::env(ECO_REVISION)]
