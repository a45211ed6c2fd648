# ----------------------------------------------------------------------
# revision.tcl              Revision cells of a metal-only change
# ----------------------------------------------------------------------

# Each bit that differs between two revisions, in the ID's revision byte
# and in the IDCODE's version, has its two ties exchange their wires.
# Returns the swaps in the form that eco.tcl takes.
proc revision_tie_swaps {from to} {
    set block [ord::get_db_block]
    set changed_bits {}
    for {set bit 0} {$bit < 4} {incr bit} {
        if {(($from ^ $to) >> $bit) & 1} { lappend changed_bits $bit }
    }
    if {$to >= 16} {
        error "revision: $to does not fit the IDCODE's four version bits"
    }
    puts "revision: $from to $to, bits $changed_bits"

    set swaps {}
    foreach group {u_ahb_regs.g_revision u_tap.g_version} {
        foreach bit $changed_bits {
            set high [$block findInst "$group\[$bit\].u_bit.u_high"]
            set low  [$block findInst "$group\[$bit\].u_bit.u_low"]
            if {$high eq "NULL" || $low eq "NULL"} {
                error "revision: cells of $group\[$bit\] not found"
            }
            set high_net [[$high findITerm H] getNet]
            set low_net  [[$low findITerm L] getNet]
            if {$high_net eq "NULL" || $low_net eq "NULL"} {
                error "revision: a tie of $group\[$bit\] has no net"
            }
            lappend swaps [list [$high getName] [$low getName] [$high_net getName] [$low_net getName]]
        }
    }
    return $swaps
}
