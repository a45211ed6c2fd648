# ----------------------------------------------------------------------
# place.tcl                 Top cell placement and placed timing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] scan.tcl]
source flow/common/spares.tcl
read_db $::env(TOP_FLOORPLAN)
read_top_constraints

# Clock nets are estimated on M5, where the trunk and trees will run
set_wire_rc -clock -layer M5

# ======================================================================
# Scan flops
# ======================================================================
top_scan_swap scan_en

# ======================================================================
# Channels
# ======================================================================
# The channels between the lanes carry the links and a few buffers. A
# soft blockage over each keeps the global placer from parking registers
# there: the dealer's edge shadows once settled in the channel between
# lanes 0 and 1, 80 um from the rest of the dealer, and no scan chain
# could reach them within the hop limit. Repair and legalizing may still
# use the channels.
set block [ord::get_db_block]
set lane_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bex_lane"} {
        lappend lane_boxes [$inst getBBox]
    }
}
set lane_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lane_boxes]
set channels 0
foreach west [lrange $lane_boxes 0 end-1] east [lrange $lane_boxes 1 end] {
    set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    $blockage setSoft
    incr channels
}
puts "channel soft blockages: $channels"

# ======================================================================
# Global placement
# ======================================================================
# The top's cells cover a small share of the free rows, so the target
# density, not the core, decides how closely each unit is packed.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
pair_revision_cells

# ======================================================================
# Scan chains
# ======================================================================
# Global placement leaves some cells over the lanes, so the chains are
# stitched from legal places. They are planned to 90% of the hop limit,
# which leaves room for the moves of repair and legalizing.
detailed_placement
top_scan_stitch $scan_chains $::env(LANE_CHAINS) [expr {0.9 * $scan_max_hop}] $results $results/scan_chains.txt

# The planned hops hold only where the chained flops stay put: repair and
# legalizing once moved a crossbar flop 20 um and its hop to 63.9 um. They
# are locked until the placement is final.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend chained $inst
    }
}

# ======================================================================
# Spare cells
# ======================================================================
# Islands in the north band, the channels, the west column and the south
# band, placed after the chains so that none of them is stitched.
insert_spare_islands $spare_pitch $spare_halo $results/spares.txt
keep_spares

# ======================================================================
# Port buffers and electrical repair
# ======================================================================
# The fan-out limit gives scan_en and the resets their buffer trees
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# ======================================================================
# Setup repair and legal placement
# ======================================================================
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
foreach inst $chained {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# ======================================================================
# Placed timing at the slow corner
# ======================================================================
set reports $results/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

report_wns                 > $reports/summary.txt
report_tns                >> $reports/summary.txt
report_worst_slack -min   >> $reports/summary.txt
report_design_area        >> $reports/summary.txt

write_db  $results/3_place.odb
write_def $results/3_place.def
