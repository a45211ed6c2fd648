# ----------------------------------------------------------------------
# floorplan.tcl             Die, macros, lanes, pins and taps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] config.tcl]
read_top_design
read_top_constraints

# ======================================================================
# Die and rows
# ======================================================================
set site asap7sc7p5t

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# ======================================================================
# Routing tracks
# ======================================================================
# M2 carries seven tracks in each 0.27 um row, to line up with the cell pins
set row_height 0.270
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch $row_height
}

#           layer  x offset  x pitch  y offset  y pitch
foreach {layer xo xp yo yp} {
            M1     0.009     0.036    0.009     0.036
            M3     0.009     0.036    0.009     0.036
            M4     0.009     0.036    0.012     0.048
            M5     0.012     0.048    0.012     0.048
            M6     0.012     0.048    0.016     0.064
            M7     0.016     0.064    0.016     0.064
            M8     0.116     0.080    0.116     0.080
            M9     0.116     0.080    0.116     0.080
} {
    make_tracks $layer -x_offset $xo -x_pitch $xp -y_offset $yo -y_pitch $yp
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer

# ======================================================================
# Lanes
# ======================================================================
# Four copies in R0, 135 um apart, leaving 10 um channels between them.
# Each is let onto the nearest place that puts its pins on the routing
# tracks; 135 um is not a whole number of M5 tracks.
for {set lane 0} {$lane < 4} {incr lane} {
    place_macro -macro_name u_lane$lane -orientation R0 \
        -location [list [expr {$lane_x0 + $lane * $lane_pitch}] $lane_y]
}

# ======================================================================
# Input buffer macros
# ======================================================================
# Both banks stand in the west column, flush with the core edge and level
# with the lanes' north edge, so that the input stream and the dealer's
# links to the lanes stay short. They are mirrored so that their pins face
# east towards the buffer logic and the lanes.
set block     [ord::get_db_block]
set lane_roof [ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] yMax]]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        lappend banks [$inst getName]
    }
}

set y $lane_roof
foreach name [lsort -decreasing $banks] {
    set height [ord::dbu_to_microns [[[$block findInst $name] getMaster] getHeight]]
    set y [expr {$y - $height}]
    set y [expr {$core_margin + floor(($y - $core_margin) / $row_height) * $row_height}]
    place_macro -macro_name $name -location [list $core_margin $y] -orientation MY
    set y [expr {$y - $bank_gap}]
}

# ======================================================================
# Pins
# ======================================================================
source [file join [file dirname [info script]] pins.tcl]

# ======================================================================
# Taps
# ======================================================================
# Rows stop half a micron short of every macro, to leave room for pin
# access. Below and above a macro they stop a micron short, since the
# macro's own grid leaves the rail next to it with no strap to reach.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y [expr {2 * $macro_halo}]

# ======================================================================
# Power grid
# ======================================================================
source [file join [file dirname [info script]] pdn.tcl]

write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
