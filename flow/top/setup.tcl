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
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set views [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]]
        read_liberty [lindex $views 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $::env(LANE_LIB)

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
