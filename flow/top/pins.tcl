# ----------------------------------------------------------------------
# pins.tcl                  North and south edge pin placement
# ----------------------------------------------------------------------

set pin_layer  $pin_layer_vertical
set pin_width  0.024
set pin_length 0.600
set pin_pitch  0.480

proc place_edge_pin {name x edge} {
    global pin_layer pin_width pin_length die_height
    if {$edge eq "north"} {
        set y [expr {$die_height - $pin_length / 2.0}]
    } else {
        set y [expr {$pin_length / 2.0}]
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
        -pin_size [list $pin_width $pin_length]
}

# Pins in a row at the edge pitch, centred on x
proc place_south_group {names centre} {
    global pin_pitch
    set first [expr {$centre - ([llength $names] - 1) * $pin_pitch / 2.0}]
    set first [expr {0.012 + round(($first - 0.012) / 0.048) * 0.048}]
    foreach name $names {
        place_edge_pin $name $first south
        set first [expr {$first + $pin_pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ======================================================================
# North edge: input stream and strip outputs
# ======================================================================
# The order is the rasterizer's and is fixed by the pin order file
set order [open $north_pin_order]
while {[gets $order line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name x layer
    place_edge_pin $name $x north
}
close $order

# ======================================================================
# South edge: bus, test and clocks
# ======================================================================
# AHB-Lite slave under the west column, with its clock and reset
set bus_pins [concat ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite \
    [bus ahb_hsize 3] [bus ahb_hburst 3] [bus ahb_hprot 4] [bus ahb_hwdata 32] \
    ahb_hready ahb_hreadyout [bus ahb_hrdata 32] ahb_hresp irq clk_fabric rst_fabric_n]
place_south_group $bus_pins 26.0

# Each lane's fifteen chains enter and leave under that lane
for {set lane 0} {$lane < 4} {incr lane} {
    set chains {}
    for {set chain [expr {15 * $lane}]} {$chain < 15 * ($lane + 1)} {incr chain} {
        lappend chains "scan_in\[$chain\]"
    }
    for {set chain [expr {15 * $lane}]} {$chain < 15 * ($lane + 1)} {incr chain} {
        lappend chains "scan_out\[$chain\]"
    }
    set box [[[ord::get_db_block] findInst u_lane$lane] getBBox]
    set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_south_group $chains $centre
}

# TAP in the west channel, core clock and scan enable in the centre one
proc channel_centre {west east} {
    set block [ord::get_db_block]
    set left  [[[$block findInst $west] getBBox] xMax]
    set right [[[$block findInst $east] getBBox] xMin]
    return [ord::dbu_to_microns [expr {($left + $right) / 2}]]
}
place_south_group {tck trst_n tms tdi tdo} [channel_centre u_lane0 u_lane1]
place_south_group {scan_en rst_core_n clk_core} [channel_centre u_lane1 u_lane2]
