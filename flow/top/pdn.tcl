# ----------------------------------------------------------------------
# pdn.tcl                   Top power grid from M1 to M9
# ----------------------------------------------------------------------

# ======================================================================
# Supplies
# ======================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Top grid
# ======================================================================
# M1 to M6 repeat the lane's own grid where the top has cells. M7 runs over
# everything and picks up the lanes' M6 pins. M8 and M9 carry power alone,
# with the M9 straps 10 um apart for each rail, so that a 16 um bump pad on
# either rail's 50 um grid covers two of its own straps.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M5 and M6 as in the lane. Spacing is the gap within a VDD and VSS pair.
#                                      layer  width   spacing  pitch   offset
foreach {layer width spacing pitch offset} {
                                       M5     0.120   0.096    4.32    1.080
                                       M6     0.288   0.128    8.64    2.160
                                       M7     0.544   4.856    10.8    2.700
                                       M8     1.600   3.400    10.0    4.200
                                       M9     1.600   3.400    10.0    8.920
} {
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset -extend_to_core_ring
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# The default V6 and V8 arrays break the cut spacing rules, so both joins
# are given their cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ======================================================================
# Lanes
# ======================================================================
# A lane brings its supply pins on M6. Vias to the M7 straps above join it.
define_pdn_grid -name lane -macro -cells bex_lane -voltage_domains CORE \
    -grid_over_pg_pins
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

# ======================================================================
# Input buffer macros
# ======================================================================
# Supply stripes of the macros run on M4, so M5 straps cross every one of
# them and meet the M6 straps above.
define_pdn_grid -name bank -macro -cells fakeram7_256x256 -voltage_domains CORE \
    -halo 0.50
add_pdn_stripe -grid bank -layer M5 -width 0.120 -pitch 5.4 -offset 1.35
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen
