..  ---------------------------------------------------------------------
..  expander.rst              Lane expander and lane top datasheet
..  ---------------------------------------------------------------------

=======================
Lane expander
=======================

1 Design
========

The expander path of a lane turns the items of the reference link into
pieces and band-end markers for the crossbar. It is a chain of four units
with valid and ready between each pair:

- ``bex_stepper`` walks the columns, rows and cell trapezoids of every array
  reference that falls in the lane's own strip and issues one cache read a
  cycle.
- ``bex_def_cache`` holds the 256-entry definition cache (one
  ``fakeram_256x128`` through ``bex_sram_sp``) and a three-entry read queue.
- ``bex_orient`` turns and translates each trapezoid and splits a quarter
  turn into at most three trapezoids.
- ``bex_strip_cut`` cuts each trapezoid at the strip edges, tags each piece
  with its destination and band, and sends the band-end markers.

Band ends and swath starts travel down the same chain in stream order as
tokens, so every unit sees them exactly between the trapezoids that precede
and follow them in the stream. A ``bex_skid`` between ``bex_orient`` and
``bex_strip_cut`` cuts the ready path between the two iterative units.

``bex_lane`` registers every port, holds the expander and the sorter, and
pipelines the BIST command to the 17 collars.

2 Stepper
=========

Lane k owns the columns whose origin x lies in [edge k, edge k+1), and lane
3 every column from edge 3 up. The column origin is kept as a running sum:
the stepper holds the current column x and the next one (x plus the column
pitch), and the position of each against the strip (below, inside, past) is
taken from registers, so no multiplier and no adder lies on the control
path. Because the host keeps the columns free of wrap, x grows with the
column number, and the owned columns form one run.

For each reference the stepper does the following:

- a column below the strip is skipped in one cycle,
- an owned column issues, for every row and every trapezoid from
  ``cell_start`` to ``cell_start`` + ``cell_count`` - 1 (modulo 256), one
  cache read a cycle with the placement (column x, row y) and the
  orientation beside it,
- the first column past the strip, or the last column, ends the reference.

A reference with zero columns, rows or count is taken in one cycle and
produces nothing. Loading a reference costs one cycle before its first read.

A definition load is written into the macro in the cycle that the stepper
takes it. The stepper takes it only while no reference is being walked, so
every read of an earlier reference has already been issued, and the read
queue below holds the data of those reads. The stepper's copy of the edges
switches when it takes a swath start. All edges reset to 0, so that lane 3
owns every column until the first swath start.

3 Definition cache
==================

A read leaves the macro one cycle after it is issued. The placement fields
travel in a register beside the access and join the read data in a queue of
three entries. A read, a band end and a swath start are issued only while
the queue's occupancy plus the item in flight is at most two, so read data
never has to wait at the macro, and a steady stream of reads still issues
one a cycle. Tokens take a queue slot without a macro access.

While ``bist_mode`` is high the collar owns the macro, and the stepper
neither reads nor writes.

4 Orientation
=============

``bex_orient`` has three feed-forward stages and one output stage.

.. table:: Orientation stages

   ======= =================================================================
   Stage   Work
   ======= =================================================================
   1       Map and translate: six sums of the placement and a record field
   2       Slopes of the two non-vertical edges, order compares, clamped
           crossings
   3       Corner levels in order and the three slice valid bits
   4       One slice a cycle
   ======= =================================================================

Without a quarter turn the four corners are mapped and the record is formed
again, so the output is one trapezoid.

With a quarter turn the bases become the vertical sides x = L and x = R. The
left side spans [a0, a1] and the right side [b0, b1]. The bottom edge runs
from (L, a0) to (R, b0) and the top edge from (L, a1) to (R, b1), each with
slope -1, 0 or +1, and W = R - L is the original height. The four corner
levels sort as min(a0, b0), then max(a0, b0) and min(a1, b1) in either
order, then max(a1, b1). With d = a1 - a0 and e = b1 - b0, the shape's x
range at each corner level is the following.

.. table:: Left and right x at the corner levels

   ====== ========================================== ==========================================
   Level  Left x                                     Right x
   ====== ========================================== ==========================================
   a0     L                                          L if the bottom rises, else min(R, L + d)
                                                     if the top falls, else R
   a1     L                                          L if the top falls, else min(R, L + d) if
                                                     the bottom rises, else R
   b0     R if the bottom falls, else max(L, R - e)  R
          if the top rises, else L
   b1     R if the top rises, else max(L, R - e) if  R
          the bottom falls, else L
   ====== ========================================== ==========================================

Each pair of consecutive levels with different y gives one trapezoid, from
bottom to top. Every value is a sum or a selection of final coordinates,
which the host keeps free of wrap.

5 Strip cut
===========

``bex_strip_cut`` has an input stage and six stages behind it.

.. table:: Strip cut stages

   ======= =================================================================
   Stage   Work
   ======= =================================================================
   input   Side slopes, the strips that the shape reaches strictly into,
           crossings of each side with edges 1 to 3, side base constants
   A       One strip a cycle (lowest first), or one band-end marker a cycle;
           swath start takes the new edges
   B       Crossing levels of the two sides with the strip's two edges, in
           increasing y per side
   C       One part a cycle: the lower of the two sides' next crossings, or
           the top base
   D       Part levels
   E       Both sides' x at the part's bottom and top
   F       Clip to [edge k, edge k+1]; a part whose bases both have zero or
           negative length is dropped
   ======= =================================================================

A side at slope +1 meets x = e at y = (y_bottom - x_bottom) + e and a side
at slope -1 at y = (y_bottom + x_bottom) - e, so one adder gives each
crossing level. A strip is cut only if it has positive width and the shape
reaches strictly into it (x_min < edge k+1 and x_max > edge k). Edge 0 is 0
and edge 4 is ``20'hFFFFF``.

The cutter's edges switch when a swath start reaches stage A. Every item
behind stage A carries its own strip edges, so the pieces of the old swath
are cut at the old edges. A record that enters stage A in the cycle that
the swath start leaves it is sized against the new edges.

The band number counts band-end tokens from 0 after reset, modulo 4. A
band-end token becomes four markers, destinations 0 to 3 in that order,
each with the trapezoid bits zero. A swath start does not change the band
number.

6 Rates and iteration counts
============================

The stepper issues one trapezoid a cycle while it walks an owned column.
Orientation and cut take one cycle per output, as listed below.

.. table:: Cycles per item

   ========================== =========================================== ==========
   Unit                       Cycles                                      Worst case
   ========================== =========================================== ==========
   stepper, owned column      1 per trapezoid                             1
   stepper, other column      1 per column below the strip, 1 to end       1
   stepper, reference         1 to load                                   1
   orientation                1 per slice                                 3
   cut stage A                1 per strip reached, 1 per record reaching  4
                              none, 4 per band end
   cut stage C                1 per strip part, sent or dropped           16
   ========================== =========================================== ==========

A trapezoid gives at most 10 pieces after the cut (a parallelogram whose two
slanted sides cross three edges) and at most 3 pieces in one strip. Its
stage C cycles are the number of strips that it reaches plus twice the
number of crossings, at most 4 + 2 x 6 = 16. A record that lies in one strip
without crossing an edge takes one cycle in every unit, so the path keeps up
with the stepper on such records. The ``stream`` case of the unit testbench
sends its 1,285 items on lane 0 by cycle 1,413 of the run, which includes
reset and the definition loads.

7 Hazards
=========

The hazards of the path and their resolution are listed below.

.. table:: Hazards

   ====================================== ==========================================================
   Hazard                                 Resolution
   ====================================== ==========================================================
   definition load after a reference of   The stepper takes a load only between references, and the
   its cell, under back-pressure          read data of the reference already sits in the read queue.
   cache read data with a full queue      Reads are issued against queue space counted with the read
                                          in flight, so the macro output is always taken.
   swath start while old pieces are cut   Edges switch in the stepper and in stage A only, and every
                                          later stage carries the edges of its own item.
   record entering stage A with a swath   The input stage sizes it against the swath start's edges.
   start leaving it
   load and read on the single port       Never in one cycle, because the stepper issues a read only
                                          while walking and takes a load only while idle.
   BIST during traffic                    The stepper holds and the reference port stops taking words.
   ====================================== ==========================================================

8 Lane ports
============

Every data port of ``bex_lane`` is registered next to its pin. The link
ports use ``bex_skid``, so their ready and valid outputs come from flops.

.. table:: Lane port registers

   ================================ =================================================================
   Port                             Register
   ================================ =================================================================
   ``ref_``                         skid buffer; ``ref_ready`` also needs ``accept``, a flop that is
                                    low in reset and while the registered ``bist_mode`` is high
   ``xout_``                        skid buffer after the cutter
   ``xin_``                         skid buffer before the sorter; ``xin_ready`` also needs ``accept``
   ``trap_``                        skid buffer after the sorter, carrying ``last`` and the record
   ``xin_open_band``, ``stat_``     one register each; ``xin_open_band`` resets to 1
   ``bist_mode``, ``bist_cmd*``     port register, then one register to the collars
   ``bist_fail``, ``bist_done``     one register each
   ``rst_n``                        one register, bypassed while ``scan_test_mode`` is high
   ``scan_in``, ``scan_out``        one ``bex_lockup`` per chain on ``clk_core``
   ================================ =================================================================

Every lane register resets synchronously from the registered ``rst_n``. In
test mode the reset register is bypassed, so that scan controls the reset
directly. ``scan_en`` drives the test enable of the sorter's clock gates.
``ref_ready`` and ``xin_ready`` rise two cycles after ``rst_n`` rises and
fall one cycle after ``bist_mode`` rises.

The BIST command passes two registers on its way to the collars. Counting
the clock edge that takes a command at the pins as edge 0, a compared read
sets its collar's fail bit at edge 4 and ``bist_fail`` at edge 5. An end
command raises ``bist_done`` at edge 10, through a delay line of 8
registers, and ``bist_done`` stays high while ``bist_mode`` is high.
``bist_fail[0]`` is the definition cache and ``bist_fail[16:1]`` the
sorter's.

9 Timing
========

The whole lane was synthesized with the lane constraints (mode synth) at
the slow corner with LVT, RVT and SLVT cells. It came to 55,848 cells and
met 714 ps by the synthesis estimate of the layout. The netlist was then
timed without wires under the same constraints, with the 5% derate, 10% on
the macros and 21.5 ps of setup uncertainty. The worst path into each unit
of the expander is listed below.

.. table:: Expander units in the synthesized lane

   =================== ======= ======= ==============================================
   Unit                Cells   Slack   Worst path
   =================== ======= ======= ==============================================
   ``bex_stepper``     1,108   +82 ps  reference port register to column position
   ``bex_def_cache``   2,164   +73 ps  buffer ready to the read queue
   ``bex_orient``      4,020   +61 ps  queue head to stage 1 sum
   ``bex_strip_cut``   5,768   +34 ps  stage C crossing compare to the next crossing
   =================== ======= ======= ==============================================

The paths from ``ref_valid`` and ``xout_ready`` into their port registers
have 87 ps and 75 ps of slack. These figures leave out wires and the clock
tree, so they are estimates.

10 Verification
===============

The unit testbench ``tb/unit/lane/run_lane_units.sh`` builds the lane with
the sorter in Verilator. ``lane_cases.py`` writes the input streams and,
from the reference model's orientation, cut and ownership functions, the
xout items that each of the four lanes must send, in order. The cases are
listed below, and each runs with the output free, 50% ready, and 70% ready
with stalls of up to 300 cycles.

.. table:: Unit cases

   =========== ===================================================================
   Case        Content
   =========== ===================================================================
   orient      12 shapes (triangles, 45-degree sides, parallelograms) in all eight
               orientations in each strip, and random shapes
   cut         edges 40 to 60 apart, shapes across one, two and three edges, shapes
               exactly on an edge, random shapes near the edges
   columns     columns exactly on each edge, zero pitch, zero columns, rows or
               count, a cell across the cache end
   fence       references followed by redefinitions of their cell
   swath       three swaths with different edges, the first ending across an edge,
               empty bands, ignored opcodes
   random      random references, loads and bands over three swaths
   stream      long references for the rate of section 6
   =========== ===================================================================

``tb_lane_ports`` checks that no port is ready or valid in reset, a word in
the first cycle after the release, a reset in mid-traffic, a piece and four
markers through the sorter to the strip output, the BIST port with a clean
run and with one cache word spoiled, and the lockup latches.

With seeds 1, 2 and 3 all 64 runs pass, and the same benches pass in
four-state simulation. Five deliberate faults were each caught by at least
two cases: no split at crossings, a wrong order of the middle corner
levels, a column on edge k+1 taken by lane k, a part of zero area sent, and
a definition load taken while a reference is being walked (caught by the
fence case among others).
