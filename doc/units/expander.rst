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

- ``bex_stepper`` keeps an 8-word queue of the lane's words, walks the
  columns, rows and cell trapezoids of every array reference that falls in
  the lane's own strip and issues one cache read a cycle.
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
produces nothing. The next reference is taken in the cycle in which the
current one ends, so references that follow one another cost no cycle
between walks. A reference taken while the stepper is idle costs one cycle
before its first read.

The words of the reference link enter an 8-entry queue in front of the
stepper. Its head is a register and its ready is a compare of the
registered count, so neither the decode path nor the link's ready grows.
The queue lets the lane take its own words while another lane still walks
earlier references (section 7).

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
   F       Clip to [edge k, edge k+1]; a part of zero height, or whose bases
           both have zero or negative length, is dropped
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
   stepper, reference         0 after a walk, 1 after an idle cycle       1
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
with the stepper on such records.

7 Dealer filter and throughput budget
=====================================

The dealer in the top sends each array reference only to the lanes whose
strips [edge k, edge k+1) meet the range from ``origin_x`` to the origin of
the last column, ``origin_x`` + (``columns`` - 1) x ``column_pitch``. It uses
the edges of the latest swath start that it has sent, so the filter follows
stream order as the cutters do. Definition loads, band ends and swath starts
still go to every lane, and a reference with zero columns, rows or count goes
to none. A lane that is not a destination spends no cycle on the reference.
A reference that spans strips goes to several lanes, and each lane keeps its
own column walk of section 2. The filter may send a reference to a lane that
owns none of its columns (a strip that lies between two columns), which costs
that lane the skipped columns and nothing else.

The filter adds two stages between the decode register and the broadcast
queue, as listed below.

.. table:: Dealer stages

   ========== ==============================================================
   Stage      Work
   ========== ==============================================================
   decode     opcode, a swath start waits for ``CFG_VALID`` and takes the
              edges, a second copy of ``columns``, ``column_pitch`` and
              ``origin_x`` for the extent
   extent 1   ``columns`` x ``column_pitch`` as three 4 x 20 products, and
              ``origin_x`` less one pitch
   extent 2   the sum of the four, clamped to ``20'hFFFFF`` when it leaves
              the coordinate range
   filter     lane mask against the edges, write into the broadcast queue
   ========== ==============================================================

Each stage holds one carry chain. The copy of the extent fields drives the
products and the difference alone, so the decode register's other loads add
no wire to the product stage. The clamp keeps the filter a superset of the
columns that a lane's walk can reach, even for a stream whose columns wrap.
Each queue entry keeps its lane mask, and a lane passes an entry that is not
its own in one cycle without offering it. The three stages move together on
the registered full flag of the queue. A swath start that waits for its
configuration stays in the decode register and sends bubbles down, so the
words ahead of it still reach the lanes.

A destination starts to fill band b+1 when band b-1 has drained, and band
b+1 must be complete when band b has drained, 2 n\ :sub:`b` cycles later,
where n\ :sub:`b` is the record count of band b on the strip. Every lane must
therefore expand its own part of band b+1 within about 2 n\ :sub:`b` cycles,
less the latency of about 20 cycles from the stepper to the sorter. A lane
spends on band b+1 one cycle for each of the following:

- owned trapezoid read,
- definition load and band end,
- reference taken after an idle cycle,
- column below its strip in a reference that spans strips,
- extra orientation slice and extra cut cycle (section 6).

Three further conditions follow from the structure. The dealer takes one word
a cycle, so the words of band b+1 must not exceed 2 n\ :sub:`b`, which is at
least two pieces a word over the four strips when the bands are of equal
size. A lane can run up to 22 words ahead of the slowest lane (8 in the
dealer's queue, 2 in each of the three skid buffers of the link and 8 in the
stepper's queue), and only words that wait in front of its own count against
this. The strips move from band to band together, so a strip whose band is
smaller than the largest strip's of that band waits for it.

The ``workload`` case of the top-level testbench (bands 5 to 7 in x order)
measures the budget. Before the filter every lane took every reference in a
cycle of its own, owned or not, spent one more cycle to end a reference that
lay past its strip, and one cycle on every column below its strip.
In band 2, lane 3 spent 211 cycles on reads, 109 on skipped columns, 46 on
references and 7 on definition loads, and its band-2 markers left 33 cycles
after band 1 had drained. In band 5, listed in x order, lanes 2 and 3 waited
112 and 192 cycles for words that stood behind the other lanes' words in the
shared queue. The band steps are listed below, in cycles between the last
records of two bands on each strip (every strip gives the same figure).

.. table:: Workload band steps

   ====== ======= ============ ============ ================
   Band   Records Ideal        Before       After
   ====== ======= ============ ============ ================
   1      155     310          310          310
   2      213     426          467          426
   3      164     328          328          328
   4      173     346          346          346
   5      255     510          734          510
   6      191     382          382          382
   ====== ======= ============ ============ ================

The figure went from 2.230 to 2.000 cycles per trapezoid on every strip. With
the filter, the stepper's take at the end of a walk and its word queue, the
band-5 markers of all four lanes left 84 cycles before band 4 had drained.

The dealer was synthesized alone at the slow corner with LVT, RVT and SLVT
cells, a 714 ps clock with 21.5 ps of setup uncertainty, the 5% late derate
and 100 ps at every port. It came to 14,101 cells against 10,899 without the
filter, with 203 ps of slack, and its slowest stage in the estimate of the
layout was the 6 x 20 product (391 ps). The input ready decodes the opcode
class as the word is taken, so its path stays at 143 ps in that estimate
(136 ps without the filter). In the first placement of the top the product
stage missed the clock by 73 ps, about 170 ps of it wire from the decode
register, whose fields also feed the next word register. With three 4 x 20
parts taken from their own copy of the fields, the same synthesis came to
14,557 cells and a slowest path of 365 ps (filter edges to the queue's full
flag), with every product at 364 ps or less, against 437 ps for the two 6 x
20 products in a run of the earlier form. These figures leave out wires and
the clock tree, so they are estimates.

8 Hazards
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
   references filtered around a swath     The dealer's filter edges switch when the swath start passes
   start                                  the filter stage, so every later reference meets the new
                                          edges and every earlier one the old.
   reference taken at the end of a walk   Only a reference is taken in that cycle. A load, a band end
                                          or a swath start waits for the idle cycle, so the single
                                          port and the read queue see no second request.
   ====================================== ==========================================================

9 Lane ports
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
   ``rst_n``                        one register beside the pin, the only load of ``rst_n``
   ``scan_in``, ``scan_out``        one ``bex_lockup`` per chain on ``clk_core``
   ================================ =================================================================

Every lane register resets synchronously from the registered ``rst_n``,
through a buffer tree. The reset register is an ordinary scan flop, so in
test mode the chains load it like any other and no bypass is needed. The
pin therefore sees one flop's setup time, and ``scan_test_mode`` has no
load in the lane. ``scan_en`` drives the test enable of the sorter's clock gates.
``ref_ready`` and ``xin_ready`` rise two cycles after ``rst_n`` rises and
fall one cycle after ``bist_mode`` rises.

The BIST command passes two registers on its way to the collars. Counting
the clock edge that takes a command at the pins as edge 0, a compared read
sets its collar's fail bit at edge 5 and ``bist_fail`` at edge 6. An end
command raises ``bist_done`` at edge 11, through a delay line of 9
registers, and ``bist_done`` stays high while ``bist_mode`` is high.
``bist_fail[0]`` is the definition cache and ``bist_fail[16:1]`` the
sorter's.

10 Timing
=========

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
have 87 ps and 75 ps of slack. The stepper's word queue and its take at the
end of a walk came after this run. The stepper synthesized alone, under the
dealer's settings of section 7, went from 1,773 to 5,616 cells and kept 307
ps of slack. The lane was then synthesized again under the same constraints,
with the word queue, the reset register without its bypass and the collars'
read data registers. It came to 66,235 cells (14,835 registers) and a period
of 620 ps by the estimate of the layout, whose slowest path runs from a
level 7 register file's read data to the write data of its pair. ``rst_n``
now reaches the reset register alone and needs 17 ps of setup there, plus
the 21.5 ps of uncertainty. These figures leave out wires and the clock
tree, so they are estimates.

11 Verification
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
run and with one cache word spoiled, a reset in test mode that closes the
ports on the second edge, and the lockup latches.

With seeds 1, 2 and 3 all 64 runs pass, and the same benches pass in
four-state simulation. Five deliberate faults were each caught by at least
two cases: no split at crossings, a wrong order of the middle corner
levels, a column on edge k+1 taken by lane k, a part of zero area sent, and
a definition load taken while a reference is being walked (caught by the
fence case among others).
