..  ---------------------------------------------------------------------
..  integration.rst           Hand-off notes for chip integration
..  ---------------------------------------------------------------------

=================================
Grazingland-BEX integration notes
=================================

1 Block
=======

Grazingland-BEX is delivered as one hard block, ``bex_top``, of 585 x 319.32 um
on ASAP7. It contains four placements (``u_lane0`` to ``u_lane3``) of one
hardened partition, ``bex_lane``, and 70 SRAM macros. It runs on three
asynchronous clocks and takes its supply from bumps on its own M9. Its
behaviour at the pins is given in the interface specification, and its
floorplan, clocking and budgets in the specification.

No routed release has been made yet. Both levels have been synthesized and
placed at full size (runs lane-01-place and top-01-place). The lane places
with +6.3 ps of setup slack at the slow corner with an ideal clock, and the
top misses by 137 ps, from RTL causes named in its run record. Every item
below that depends on a later layout run is marked as such, and its figures
will be filled in from the first routed release.

2 Views
=======

The views handed over are listed below. The Makefile builds all of them from
a clean checkout.

.. table:: Hand-off views

   ======================== ============================================================ ==================
   View                     Contents                                                     State
   ======================== ============================================================ ==================
   GDS                      ``bex_top`` with the lane and macro layouts merged           after routing
   LEF                      abstract of ``bex_top`` with its outline, signal pins,       after routing
                            supply pins on M9 and obstructions
   Liberty                  timing view of ``bex_top`` at the slow corner (SS, 0.63 V,   after routing
                            100 C) and the fast corner, made from the routed design
   netlists                 Verilog of ``bex_top`` and ``bex_lane`` after routing, with  placed only
                            scan stitched
   SPEF                     parasitics of each level at each corner                      after routing
   SDC                      the block's constraints, one file that covers the four       file written,
                            modes (``func``, ``shift``, ``capture``, ``bist``), and a    copies after
                            copy written out for each mode                               routing
   north pin order          ``flow/top/north_pins.txt``: every north pin from west to    written
                            east with its x centre and layer
   scan chain reports       cells of every chain in shift order, per level               lane written,
                                                                                         top after
                                                                                         stitching
   scan and BIST runs       scan shift through every chain and one BIST run on the       after routing
                            final netlists of both levels, with their logs
   ======================== ============================================================ ==================

3 Outline, pins and layers
==========================

The outline is a rectangle of 585 x 319.32 um (1.83 to 1) with its origin at
the lower left corner. The input stream and the four strip outputs (782 pins) are on the
north edge, and control, AHB-Lite, TAP, scan, clocks and resets (224 pins)
on the south edge. No pins are on the east or west edge. The north pins are
on M5. The input pins lie at x = 4.0 to 65.7 um, every 0.24 um, and the strip
outputs at x = 189.5 to 440.5 um, every 0.48 um, interleaved strip by strip
in the rasterizer's order. The pin order file gives every position exactly,
and pin placement reads the same file, so the file and the LEF agree.

The lanes route on M1 to M6 and the top's signals on M1 to M7. M8 and M9
carry the block's power alone. The block uses every layer over its whole
area, so no chip signal may cross it.

4 Clocks and resets
===================

The block takes three clocks and generates none. They are asynchronous to
each other and must be declared so in the chip's constraints.

.. table:: Clocks at the boundary

   ============== ============ ============ ==================================================
   Pin            Function     Scan         Ports timed to it
   ============== ============ ============ ==================================================
   ``clk_core``   1.40 GHz     200 MHz      ``in_``, ``out0_`` to ``out3_``, ``scan_``
   ``clk_fabric`` 800 MHz      200 MHz      ``ahb_``, ``irq``
   ``tck``        50 MHz       50 MHz       ``tms``, ``tdi``, ``tdo``, ``trst_n``
   ============== ============ ============ ==================================================

The external delays that the chip must meet at the pins are listed below.
They are measured from the clock at the pin and are the limits of the
block's sign-off.

.. table:: External delay at the pins

   ======================================= =================== ======================
   Ports                                   Clock               External delay (max)
   ======================================= =================== ======================
   ``in_valid``, ``in_ready``, ``in_data`` ``clk_core``        320 ps
   ``outN_valid``, ``outN_ready``,         ``clk_core``        285 ps
   ``outN_last``, ``outN_data``
   ``ahb_*``, ``irq``                      ``clk_fabric``      560 ps
   ``tms``, ``tdi``, ``tdo``               ``tck``             10 ns, half a period
   ``scan_*``                              ``clk_core`` (5 ns) 2.5 ns, half a period
   ======================================= =================== ======================

The minimum external delay is 0 on every port, and hold uncertainty is 8 ps.

The core and fabric resets (``rst_core_n``, ``rst_fabric_n``) are asserted
asynchronously and released inside the block on the second rising edge of
their own clock, so the chip may drive them from any source with a clean
edge. ``trst_n`` resets the TAP directly, whether ``tck`` runs or not, and
its path into the TAP is held to half a ``tck`` period, like ``tms``. A reset
of one domain alone leaves the others running. What each does at the ports is given in the
interface specification, section 9. After a core reset ``in_ready`` stays low
for at least 128 core cycles while the heaps clear.

5 Power
=======

The block has one supply, VDD and VSS, at 0.63 V at the slow corner. Its
supply pins are the M9 straps under the bumps. The bumps of each rail stand
on their own 50 um grid, the VSS grid offset by 25 um in x and in y from the
VDD grid, with 16 um pads. The VDD grid starts at (25, 25) um and the VSS
grid at (50, 50) um, which gives 72 VDD and 66 VSS bumps. The bump sites are
listed as the top's feed points in its sign-off configuration.

The block is signed off for a static drop of 3% per rail at 1.25 times its
sustained workload, measured from the bumps to the cells, with 0.4% in the
lanes and 2.0% in the top at the workload's power. The whole of the limit is
spent inside the block, so the package and anything above the bumps is not
included. The block's power comes from the workload run at the slow corner,
with each macro's Liberty power and its fixed figure. A lane draws 156.4 mW
there, 126.4 mW of it in its macros (run lane-06-outline); the top's figure
is in run top-08-signoff. The lane drops 0.98% (VDD) and 1.03% (VSS) over
its own pins, against its share of 0.4%, at the leaf buffers of its macro
clocks (README, open items).

6 Test
======

6.1 Scan
--------

There are 60 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, 15 through
each lane. Chain i passes lane i div 15. The chains are stitched to lie
within 2% of the longest, which the chain check confirms on the layout. Scan shift runs at up to 200 MHz on ``clk_core`` and ``clk_fabric``
with ``scan_en`` high, after the TAP has loaded SCAN_MODE, which holds the
test mode for as long as it stays the instruction. Clock gates are transparent in shift.
The kit's scan flop has only an inverted output, so the data inverts at every
cell along a chain.

The chains are stitched by location after placement, so their lengths and
order come from the layout. Each level writes a chain report,
``scan_chains.txt`` beside its placed design. It has one line for each chain
with the chain's cell count, its longest hop and the lockup latch that drives
its output, followed by the chain's cells in shift order from the input. A
chain of the top runs through the top's own share, then the lane chain named
in the lane's report, then the top's second share. The placed lane has 15
chains of 895 to 896 cells with a longest hop of 36.8 um (run
lane-01-place), and 15 of 988 cells with a longest hop of 38.3 um at the
later RTL (run lane-02-equiv). The chain lengths of the release will be
listed here once the top has been stitched.

6.2 TAP and memory BIST
-----------------------

The block has its own IEEE 1149.1 TAP with a 4-bit instruction register and
no boundary register, which belongs to the chip's pad ring. Its instructions
(BYPASS, IDCODE, SCAN_MODE, BIST_RUN, BIST_STATUS), their codes, the IDCODE
value and the layout of the 71-bit BIST status are given in the interface
specification, section 10. ``tdo`` changes on the falling edge of ``tck``,
and a new instruction and the test and BIST modes take effect on the falling
edge in Update-IR, as IEEE 1149.1 requires.

A BIST run covers all 70 macros with March C- at the core clock and ends
within 3,000 core cycles of BIST_RUN's Update-IR (2,596 cycles from the
start to done in the controller's unit testbench). Every run starts by clearing the fail bits, so
a second run loaded while BIST mode is still high reports its own result.
BIST_STATUS then reads the done bit first and one fail bit per macro. While
BIST mode is high the input and the strip outputs stop, so the chip lets them
go idle before it loads BIST_RUN. The core must be reset before functional
use after a BIST run, and a core reset during a run ends it with done low.

7 Host rules
============

The block reaches one record every two cycles on each strip output only for
streams that meet the conditions of the interface specification, section 6.
The host software that fractures and bins the mask data must follow the
rules below.

.. table:: Host rules

   ======================================================= ==========================================
   Rule                                                    Reason
   ======================================================= ==========================================
   Place the strip edges so that the strips of each band   A band drains at the pace of its largest
   carry the same number of pieces.                        strip on every output.
   Keep each band within twice as many words as the        The dealer takes one word a cycle.
   previous band has records on a strip.
   Split a cell that spans the swath at the strip edges,   One lane expands the cell, and its one link
   so that each part is referenced from its own strip.     to the crossbar limits every output to one
                                                           record in four cycles.
   After a core reset, read ``CTRL`` once ``in_ready`` is  A core reset near a swath start may or may
   high and set ``CFG_VALID`` again if it is clear.        not clear ``CFG_VALID``.
   Let the input and the strip outputs go idle before      BIST mode stops the functional ports.
   loading BIST_RUN, and reset the core after a BIST run.
   ======================================================= ==========================================

8 LVS of four identical lanes
=============================

The four lanes are one cell placed four times, and many of their bus bits are
built alike bit for bit, so the netlist holds large groups of symmetric nets.
Netgen pairs the pins of a cell by name, not by position, and the order of
bus bits in the pin lists does not matter ("OpenLANE LVS pin mismatch:
locating and fixing netgen's Top level cell failed pin matching"). Where
names do not settle the pairing, it resolves symmetric parts of the circuit
by property values before pin names. Bus bits can then be matched in a
permuted order and reported as mismatches, and a change as small as the
number of antenna diodes can make the result come and go ("LVS: permuted bus
bits", an LVS community thread). Netgen also matches cells with the same name
in both netlists automatically ("Netgen subcircuit set-up", an LVS community
thread), and device-level faults are read from the report as described in
"Property errors found / Circuits do not match: reading a netgen LVS report
and its three root causes".

The block is therefore checked, and must be integrated, with these rules.

* Every port of ``bex_top`` and ``bex_lane`` carries a text label in the GDS
  with its exact netlist name, bus index included, so that ports pair by
  name.
* Port names are the same in the RTL, the netlists, the LEF, the GDS and the
  pin order file, and are never renamed in one of them alone.
* ``bex_lane`` is compared as a subcircuit of its own, with the same cell name
  in the layout and the netlist, so that the four lane instances match as
  cells and their ports pair by name, not by structure.
* Escaped names are renamed before the comparison, because netgen would merge
  them.
* The chip's LVS uses the block's GDS and netlist. A comparison against the
  LEF abstract gives false opens.

The lane's LVS passes in its sign-off run (lane-06-outline), with the
macros as black boxes taken from their LEF pins; the top's is in run
top-08-signoff.

9 Estimates and open items
==========================

The kit's SRAM macros have a typical Liberty view alone. Every path that
starts or ends at a macro is timed from that view with a 10% derate, at every
corner, and every timing figure that rests on such a path, in the block's
reports and in its Liberty view, is an estimate. The macros' power, and so
the drop, are estimates too (section 5).

The routed release's results, and the items still open, are listed in the
README with the run of every figure.

The north band's wiring, which the specification, section 9.4, estimated
from the die, was checked at the first global route of the top. It had no
overflow, and its busiest cut, at the crossbar, carries 1,080 nets at 50% of
M4 (run top-01-place).
