..  ---------------------------------------------------------------------
..  flat_timing.rst           Flat timing across the lane boundary
..  ---------------------------------------------------------------------

===============================
Grazingland-BEX flat timing
===============================

1 Method
========

Sign-off times each level on its own. The lane is timed against the
budgets of its constraints (45% of the period on its side of every data
port), and the top sees each lane through its Liberty view. Flat timing
confirms the split by timing the top and its four lanes as one design, so
that every path across a lane boundary runs through the real cells, wires
and clock tree on both sides.

Each session reads the top's routed netlist and the lane's final netlist.
Every lane instance of the top (``u_lane0`` to ``u_lane3``) then becomes
the lane's own cells. The session loads the kit's Liberty of one corner
with the macros' typical views, because with two corners in one session a
clock latency can mix them. The top's parasitics are extracted from its
routed database with the kit's extraction rules. Each lane instance reads
the lane's parasitics of the same corner under its own instance path. The
top's file ends at the lane pins and the lane's file begins there, so the
two join across the boundary (the wire capacitance of a lane input net is
the sum of both parts). The kit has one set of extraction rules, so one top
file serves both corners.

The top's constraints are read for one mode a session, as sign-off
reads them, with the clock tree counted as built, so every clock
is propagated. The lane's 17 macros have a typical view only and carry the
10% derate that the lane's own constraints give them (section 5).

The inputs of each corner are listed below.

.. table:: Sessions

   ========== ============================================ =====================================
   Corner     Liberty                                      Parasitics
   ========== ============================================ =====================================
   SS         kit cells at SS (LVT, RVT, SLVT), macros     top extraction, lane ``bex_lane_SS``
   FF         kit cells at FF (LVT, RVT, SLVT), macros     top extraction, lane ``bex_lane_FF``
   ========== ============================================ =====================================

Each corner runs the modes ``func``, ``shift``, ``capture`` and ``bist``,
and each session reports both setup and hold.

2 Pass criteria
===============

The check passes only when all eight sessions have run and each meets the
conditions below.

- The summary names the expected mode and corner, and every figure in it
  can be read.
- Four lane instances are linked.
- Every net that reaches a load carries extracted wires. Unused outputs
  (tie cells, unused sum and carry pins, the ends of the clock trunks)
  have no wires and are not counted.
- The worst setup slack and the worst hold slack are not negative.

A lockup latch that borrows time shows a setup slack of 0.0, which passes.
A session that stops, for example on a missing parasitics file, writes no
summary, so the check fails on it.

3 Results
=========

The figures below were taken on the release's final layouts, built from a
clean checkout of commit 522b158 (run release-1.0), the lane's equal to run
lane-08-pins and the top's to run top-10-pins. The worst slack of each
session and the worst slack through the lane pins are these (ps), from
``make flat-check``.

.. table:: Flat timing of the final layouts (ps)

   ========= ====== ======== ========= ====== ========== ========= =========== ==========
   Mode      Corner Setup    Setup TNS Hold   Data setup Data hold Chain setup Chain hold
   ========= ====== ======== ========= ====== ========== ========= =========== ==========
   func      SS     0.0      0.0       +25.1  +36.5      +75.5     +777.8      +335.0
   func      FF     +104.8   0.0       +8.9   +325.1     +37.5     +911.7      +363.5
   shift     SS     0.0      0.0       +25.1  +4,194.0   +75.5     0.0         +2,478.0
   shift     FF     0.0      0.0       +8.9   +4,482.6   +37.5     0.0         +2,506.5
   capture   SS     0.0      0.0       +25.1  +4,194.0   +75.5     0.0         +2,478.0
   capture   FF     0.0      0.0       +8.9   +4,482.6   +37.5     0.0         +2,506.5
   bist      SS     0.0      0.0       +25.1  +36.5      +75.5     +777.8      +335.0
   bist      FF     +104.8   0.0       +8.9   +325.1     +37.5     +911.7      +363.5
   ========= ====== ======== ========= ====== ========== ========= =========== ==========

Every session passes, and every path across the lane boundary passes with
at least +36.5 ps of setup at SS and +37.5 ps of hold at FF. The lockup
latches at the lane ports hold in shift at FF with +2,506.5 ps.

An earlier build read -21.0 ps in ``bist`` at SS inside every lane, on the
heap's path from level 8 read data to level 7 write data, where the lane's
own timing read +10.7 ps on the same path and parasitics. No constraint or
case value differed between the two views. The router's timer, which runs
these sessions, adds a delay for gate inputs that it takes as switching
together, and with the lanes' ``bist_mode`` pin held at 1 it added 27 ps on
six gates of that path. The timer that sign-off runs has no such term, so
flat timing turns it off (``tools/flat_timer.tcl``), and the path then
reads the lane's own figure. In a real BIST run the path cannot switch at
all, because the heap is held in its soft reset while BIST mode is high.

4 Comparison with the block-level sign-off
==========================================

The lane's and the top's sign-off runs of the release give the block-level
figures (run release-1.0). The flat worst hold at FF, +8.9 ps, equals the
top's routed figure and lies against +6.7 ps inside the lane in the lane's
own sign-off. The router's extraction of the top reads about 8% more wire
capacitance than sign-off's extraction of the same database, so flat
timing is pessimistic on wire-dominated paths of the top.

5 Constraints in flat timing
============================

The top's constraints were written for the lanes as hardened blocks. They
are read unchanged, with two additions that the flat view needs.

The way into a lane's scan chain is bounded by ``set_max_delay`` to the
lane pins ``u_lane*/scan_in*`` where ``scan_en`` is held low. In flat
timing a lane pin is a hierarchical pin and ends no path, so the bound
matches nothing. Flat timing bounds the same paths through those pins
instead, in ``func`` and ``bist``, by one and a half core periods: the
top's period up to the pin and the half period that the lane's own
constraints give its chain inputs. Without it the chain entries missed by
up to 141.6 ps on an earlier build, timed as ordinary core paths although
the chains carry nothing while ``scan_en`` is low.

The top's constraints derate only the input buffer macros for their
typical-only view, because they see each lane through its timing view.
Flat timing applies the lane's own derate to the lane's macros
(``fakeram_256x128`` and the three register files), 10% on delays and
checks, as the lane's constraints do.

Port budgets count from the mean clock arrival of the registers. In flat
timing the lanes' registers join that mean, which moves it by about 10 ps
at FF, so input hold at the top's pins reads a little tighter here than in
the top's own view. Sign-off of the top keeps its own figure for these
ports.

6 Earlier builds
================

On the first routed builds (top 0e6e300, lane 11d32f0) flat timing gave
-141.6 ps in ``func`` and ``bist`` at SS, all but one end on the chain
entries above, and one data path from ``u_lane2`` to the crossbar at
-3.1 ps. A later rebuild found 1,272 lane nets without parasitics, because
the lane's netlist had renamed the nets behind its output buffers. Both are
gone on the final layouts.

7 Bad inputs
============

The check was run on two broken inputs, and failed on both as it must.
Two more arose while the levels were rebuilt, and the check failed on
them too.

.. table:: Runs on broken inputs

   ====================================== ========= =================================================
   Input                                  Session   Result
   ====================================== ========= =================================================
   lane parasitics file missing           SS func   session stops on the missing file, no summary,
                                                    check fails
   every clock period 10% shorter         SS func   setup -211.0 ps, TNS -399,507 ps, check fails
   every clock period 10% shorter         FF func   setup +17.5 ps, check passes
   top netlist newer than its parasitics  FF bist   4,633 loaded nets without wires, check fails
   lane netlist and parasitics with       all       1,272 loaded nets without wires, check fails
   different net names (section 6)
   ====================================== ========= =================================================

At FF the shortened periods still pass, because the worst FF paths end at
the top's lockup latches, whose window is half a period. The make target
for a shorter period therefore runs at SS.

8 Runtime and memory
====================

Each session used four threads and took 32 to 78 s of wall time, by the
load on the shared cores, with a peak of 1.9 GB. Of this, linking takes about 2 s, the parasitics 5 s and
the constraints 11 s, because the port budgets' mean clock arrival reads
every register of the flat design. The top extraction took 7 s and 0.55 GB.
All eight sessions run one after another in six to nine minutes.

9 Commands
==========

The targets below run flat timing and its check on the files that each
level's flow leaves in ``build/``.

.. table:: Make targets

   ========================== =========================================================================
   Target                     Action
   ========================== =========================================================================
   ``flat-check``             extracts the top if needed, runs the eight sessions and checks them;
                              the table is written to ``build/flat/flat_timing.txt``
   ``flat-spef``              extracts the top's parasitics alone
   ``flat-check-bad``         runs the two broken inputs and passes only if the check rejects both
   ========================== =========================================================================

The inputs are make variables (``FLAT_TOP_DB``, ``FLAT_TOP_NETLIST``,
``FLAT_LANE_NETLIST``, ``FLAT_LANE_VIEWS``, ``FLAT_SDC``), so another build
can be timed without a change to the scripts. Each check first copies the
level files into ``build/flat/inputs/``, and the sessions read only the
copies, so that a level rebuilt meanwhile cannot mix two builds in one
check. Each session leaves its results in ``build/flat/CORNER/MODE/``:
``summary.txt``, the worst setup and hold paths, the worst 100 ends of
each, and ``cross_setup.txt`` and ``cross_hold.txt`` with the worst 40
paths of each kind across the lane boundary.
