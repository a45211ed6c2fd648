# ----------------------------------------------------------------------
# route_check.tcl           First global route and north band load
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(TOP_PLACED)
read_top_constraints

# ======================================================================
# Global route
# ======================================================================
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion -verbose \
    -congestion_report_file $results/congestion.rpt

# ======================================================================
# Wires across the north band
# ======================================================================
# Nets whose pins all lie in the north band or on the lanes' north edges,
# and straddle a vertical cut, must cross it on the band's own tracks.
set block      [ord::get_db_block]
set band_floor [expr {[ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] yMax]] - 1.0}]
set cuts       {60 100 150 189 250 315 380 441 500}

foreach cut $cuts {
    set crossing($cut) 0
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$net getTermBBox]
    if {$box eq "NULL"} {
        continue
    }
    set low  [ord::dbu_to_microns [$box yMin]]
    set west [ord::dbu_to_microns [$box xMin]]
    set east [ord::dbu_to_microns [$box xMax]]
    if {$low < $band_floor} {
        continue
    }
    foreach cut $cuts {
        if {$west < $cut && $east > $cut} {
            incr crossing($cut)
        }
    }
}

set summary [open $results/north_band.txt w]
puts $summary "cut x (um)   nets crossing within the north band"
foreach cut $cuts {
    puts $summary [format "%8.1f     %6d" $cut $crossing($cut)]
}
close $summary

# ======================================================================
# Track use across the north band
# ======================================================================
# Share of each horizontal layer's tracks within the band that the global
# route's guides take where they cross each cut
set band_roof [ord::dbu_to_microns [[$block getDieArea] yMax]]
set layers    {M2 M4 M6}
foreach layer $layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks($layer) 0
    foreach y [$grid getGridY] {
        set y [ord::dbu_to_microns $y]
        if {$y >= $band_floor && $y <= $band_roof} {
            incr tracks($layer)
        }
    }
    foreach cut $cuts {
        set used($layer,$cut) 0
    }
}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $layers} {
            continue
        }
        set box [$guide getBox]
        if {[ord::dbu_to_microns [$box yMin]] < $band_floor} {
            continue
        }
        foreach cut $cuts {
            set cut_dbu [ord::microns_to_dbu $cut]
            if {[$box xMin] < $cut_dbu && [$box xMax] > $cut_dbu} {
                incr used($layer,$cut)
            }
        }
    }
}

set summary [open $results/north_band_tracks.txt w]
puts $summary [format "%-10s %s" "cut x (um)" [join [lmap layer $layers {format "%12s" "$layer use"}]]]
foreach cut $cuts {
    set row [format "%-10.1f" $cut]
    foreach layer $layers {
        append row [format " %5d/%-5d %3.0f%%" $used($layer,$cut) $tracks($layer) \
            [expr {100.0 * $used($layer,$cut) / max(1, $tracks($layer))}]]
    }
    puts $summary $row
}
close $summary

write_db  $results/4_global_route.odb
write_guides $results/4_global_route.guide
