# ----------------------------------------------------------------------
# setup.tcl                 Top-level views, netlist and constraints
# ----------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set results   $::env(TOP_RESULTS)
file mkdir $results

set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# ======================================================================
# Physical views
# ======================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(LANE_LEF)

# ======================================================================
# Timing views
# ======================================================================
# One corner by default. Clock tree and repair stages load the slow and
# fast corners together, each with the lanes' own view of that corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach view_corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            set views [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view_corner}_nldm_2*]]
            read_liberty {*}$scope [lindex $views 0]
        }
    }
    read_liberty {*}$scope $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty {*}$scope [regsub {_SS\.lib$} $::env(LANE_LIB) _${view_corner}.lib]
}

# Synthesis and repair leave out the same cells
if {[info exists ::env(TOP_DONT_USE)]} {
    set_dont_use $::env(TOP_DONT_USE)
}

# ======================================================================
# Design
# ======================================================================
proc read_top_design {} {
    read_verilog $::env(TOP_NETLIST)
    link_design bex_top
}

proc read_top_constraints {} {
    read_sdc $::env(TOP_SDC)
    source $::platform/setRC.tcl

    # The platform gives the power-only layers no resistance, which stops
    # the drop analysis, so they take the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# ======================================================================
# Lane views
# ======================================================================
# Insertion delay of the lanes' own clock tree, from their slow view, at
# the sharpest clock edge of its table
proc lane_insertion {} {
    set file [open $::env(LANE_LIB)]
    set text [read $file]
    close $file
    if {[regexp {max_clock_tree_path;.*?cell_rise\([^)]*\)\s*\{[^\}]*?values\("([-0-9.]+)[,"]} $text -> value]} {
        return $value
    }
    return 0.0
}

# Views of a lane that has no clock tree yet carry no insertion delay and
# put the lane's whole clock net on its clock pin. The clock then reaches
# the lane nanoseconds late, and repair would spend thousands of cells on
# paths that the lane's tree will change, so the flow leaves the lanes'
# ports out of its repair until views with the tree are in. Sign-off
# times them as the views stand.
proc exclude_untimed_lanes {} {
    if {[lane_insertion] > 0.0} {
        return 0
    }
    set lanes  [get_cells u_lane*]
    set inputs {}
    foreach pin [get_pins -of_objects $lanes -filter "direction == input"] {
        if {![string match */clk_core [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    set_false_path -from $lanes
    set_false_path -to $inputs
    puts "lanes: views without a clock tree, [llength $inputs] lane inputs and all lane outputs left out of repair"
    return 1
}
