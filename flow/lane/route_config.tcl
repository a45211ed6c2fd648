# ----------------------------------------------------------------------
# route_config.tcl          Lane clock tree, repair and routing settings
# ----------------------------------------------------------------------

# ======================================================================
# Clock tree
# ======================================================================
# Sign-off holds port registers to 30 ps of the mean arrival; the bound
# covers the tree and its routing.
set clock_root_buffer    BUFx24_ASAP7_75t_L
set clock_buffers        {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew       25
set clock_cluster_size   24
set clock_cluster_span   40
set clock_min_layer      M4
set macro_clock_pins     {clk wclk rclk}
# A register file's write clock runs this much after the registers'
# clock, so that the heap compare from a read port to a write port gains
# it (specification, section 11.1). Read and single-port clocks stay on
# the registers' clock, since paths both start and end there.
set write_clock_skew     40

# ======================================================================
# Repair
# ======================================================================
# The macros' inputs need 55 ps of hold with their derate; the margin
# covers the step from estimated to extracted wires at the fast corner.
set setup_margin         5
set hold_margin          8
# On extracted wires the margin need only cover flat timing at the top,
# where hold inside a block reads a few ps worse, and only ends that miss
# it are padded: padding every narrow end stuffed the input-port paths
# with 1,269 buffers and cost them 40 ps of setup at SS.
set eco_hold_margin      5
set hold_buffer_limit    7.0
set slvt_limit           25.0

# ======================================================================
# Routing
# ======================================================================
set route_adjustment     0.25
set route_time_limit     3600
# Each threshold flavour needs its own fillers beside its cells, named
# in full because the placer takes no pattern here. The decaps are left
# out: with them the placer finds no filler for the SLVT rows (DPL-0050).
set filler_cells {}
foreach flavour {R L SL} {
  foreach filler {FILLER FILLERxp5} {
    lappend filler_cells ${filler}_ASAP7_75t_$flavour
  }
}
