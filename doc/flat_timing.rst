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
10% derate that the lane's own constraints give them (section 6).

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

The figures below were taken on the routed top of commit 0e6e300 (top runs
05 and 06) and the final lane of commit 11d32f0 (lane run 05). The top was
laid out against lane views made from an earlier copy of the lane's routed
database, so the lane read here is not exactly the one that the top's own
sign-off saw. A rebuild of both levels removes this difference.

The worst slack and the total negative slack of each session are these
(ps).

.. table:: Flat timing, worst slack and TNS (ps)

   ========= ====== ============ ========== =========== =========
   Mode      Corner Setup worst  Setup TNS  Hold worst  Hold TNS
   ========= ====== ============ ========== =========== =========
   func      SS     -141.6       -4,024.0   +21.4       0.0
   func      FF     +51.2        0.0        +6.6        0.0
   shift     SS     0.0          0.0        +21.4       0.0
   shift     FF     0.0          0.0        +6.6        0.0
   capture   SS     0.0          0.0        +21.4       0.0
   capture   FF     0.0          0.0        +6.6        0.0
   bist      SS     -141.6       -4,024.0   +23.2       0.0
   bist      FF     +51.2        0.0        +8.7        0.0
   ========= ====== ============ ========== =========== =========

The check fails in ``func`` and ``bist`` at SS. Every end below zero but
one is a scan chain entering a lane, where the top's constraints cannot
serve flat timing as they stand (section 6). The one other end is a data
path from a lane to the crossbar (section 4).

A later rebuild of both levels gave the figures below (ps). In it the
lane's last repair round buffers every output port, and the top is laid
out against that lane's views.

.. table:: Flat timing of the later rebuild (ps)

   ========= ====== ======== ========= ====== ========== ========= =========== ==========
   Mode      Corner Setup    Setup TNS Hold   Data setup Data hold Chain setup Chain hold
   ========= ====== ======== ========= ====== ========== ========= =========== ==========
   func      SS     -94.3    -1,911.7  +24.1  +53.1      +91.9     -94.3       +340.9
   func      FF     +57.3    0.0       +7.8   +309.6     +39.4     +145.9      +365.8
   shift     SS     0.0      0.0       +24.1  +4,210.6   +91.9     0.0         +2,483.9
   shift     FF     0.0      0.0       +7.8   +4,467.1   +39.4     0.0         +2,508.8
   capture   SS     0.0      0.0       +24.1  +4,210.6   +91.9     0.0         +2,483.9
   capture   FF     0.0      0.0       +7.8   +4,467.1   +39.4     0.0         +2,508.8
   bist      SS     -94.3    -2,525.5  +24.1  +53.1      +91.9     -94.3       +340.9
   bist      FF     +57.3    0.0       +7.8   +309.6     +39.4     +145.9      +365.8
   ========= ====== ======== ========= ====== ========== ========= =========== ==========

Every data path across the boundary passes there, and only the chain
entries of section 6 miss. The check still fails on that build for a
second reason. The lane's database keeps the port's name on the net
between the driver and the new output buffer, so the lane's netlist
renames that net (``net_stat_overflow_count_13_`` for
``stat_overflow_count[13]``) while its parasitics keep the port's name.
The 318 buffered outputs of each lane then have no wires (1,272 nets), so
the figures above are optimistic on the lane outputs. The net that carries
the port must keep the port's name in the lane's database.

4 Paths across the lane boundary
================================

Every path through a lane pin other than the clock is counted as crossing.
The data and control pins and the scan chain ports are reported apart.
The worst slack of each kind is given below (ps).

.. table:: Worst slack across the lane boundary (ps)

   ========= ====== ============ =========== ============= ============
   Mode      Corner Data setup   Data hold   Chain setup   Chain hold
   ========= ====== ============ =========== ============= ============
   func      SS     -3.1         +60.5       -141.6        +322.6
   func      FF     +310.5       +38.0       +137.6        +344.3
   shift     SS     +4,154.4     +60.5       0.0           +2,465.6
   shift     FF     +4,468.0     +38.0       0.0           +2,487.3
   capture   SS     +4,154.4     +60.5       0.0           +2,465.6
   capture   FF     +4,468.0     +38.0       0.0           +2,487.3
   bist      SS     -3.1         +60.5       -141.6        +322.6
   bist      FF     +310.5       +38.0       +137.6        +344.3
   ========= ====== ============ =========== ============= ============

The worst data path runs from ``u_lane2/u_xout_port.main_valid`` to
``u_crossbar.g_source[2].u_near.main_data[119]``. The lane's part takes
431 ps from its clock pin, 247 ps of it in the lane's clock tree, and the
rest is the fan-out of ``xout_valid`` to the skid buffer's enables, with
three hold buffers of the fast corner on the same end. The same path in the
top's own view, with the same parasitics, reads -3.2 ps, and the signal
reaches the top's first cell at the same time within 0.1 ps, so the lane's
timing view and its netlist agree on it. With sign-off's extraction of the
top it reads +5.9 ps (section 5).

Every chain crossing passes through a lockup latch that opens on the
falling edge, so its hold slack is close to half a period in every mode.
The lockup latches at the lane ports hold in shift at FF with 2,487 ps.

The worst data paths into the lanes start at the dealer's and the
crossbar's lane registers and have at least +2.4 ps at SS. The lane's
sign-off counts 4.7 ps on ``ref_valid``, its worst port, against a budget
of 55% of the period outside. The worst paths to the same end have +71 to
+210 ps in the four lanes here, so the split is conservative on that port.

5 Comparison with the block-level sign-off
==========================================

The flat figures are compared below with the sign-off figures of each
level, which time the lane against its port budgets and the top with the
lanes' Liberty views.

.. table:: Flat timing against the block-level sign-off (ps)

   ================================ ============== ========= ===============================================
   Item                             Block level    Flat      Cause of the difference
   ================================ ============== ========= ===============================================
   lane setup, SS                   +4.7 (port)    +5.5      flat worst inside a lane, heap level 7
                                                             register file read to write; the port path
                                                             of the lane figure has +71 ps or more
   lane hold, FF                    +8.3           +9.7      same path (``u_ref_port.spare_data[82]`` to
                                                             ``[8]``), the router's extraction of the
                                                             lane against sign-off's own
   top setup, func, SS              0.0 (latch)    -141.6    chain entry bound lost in flat timing
                                                             (section 6)
   top data into crossbar, SS       +5.9           -3.1      top extraction (below); block figure from the
                                                             top's view with sign-off's parasitics
   top hold, func, FF               +8.1           +6.6      port reference clock (section 6)
   top hold, ``ahb_hwdata[11]``, FF +8.1           +8.8      top extraction
   top hold, func, SS               +22.5          +21.4     port reference clock; the sign-off's worst
                                                             end (``u_crossbar.open_band[1]``) reads +23.2
   ================================ ============== ========= ===============================================

The router's extraction of the top reads 134.3 pF of wire capacitance on
the nets that both extractions annotate, against 124.0 pF in sign-off's
extraction of the same database (8% more, 17% more on the median net).
Flat timing is therefore pessimistic on wire-dominated paths of the top,
by about 9 ps on the crossbar path above. The lane's parasitics come from
the same extraction as its timing views, so flat timing and the top's view
of a lane agree.

6 Constraints in flat timing
============================

The top's constraints were written for the lanes as hardened blocks. They
are read unchanged, and three points arise.

The way into a lane's scan chain is bounded by ``set_max_delay`` to the
lane pins ``u_lane*/scan_in*`` in the modes where ``scan_en`` is held low.
In flat timing a lane pin is a hierarchical pin and ends no path, so the
bound matches nothing and is dropped when the constraints are read. The
path from the falling-edge lockup latch in the top to the first scan flop
in the lane is then timed as an ordinary core path, and it misses by up
to 141.6 ps (60 chain inputs, 4,021 ps of the TNS). The chains carry nothing
while ``scan_en`` is low. Given as ``-through`` the same pins, the bound
holds in flat timing too. A trial session with that form gave a worst
setup slack of -3.1 ps at SS in ``func``, the data path of section 4. The
false path through ``u_lane*/scan_out*`` already uses ``-through`` and
holds in flat timing.

The top's constraints derate only the input buffer macros for their
typical-only view, because they see each lane through its timing view.
Flat timing applies the lane's own derate to the lane's macros
(``fakeram_256x128`` and the three register files), 10% on delays and
checks, after the top's constraints are read. Without it their delays
would carry the 5% of the kit's cells, and the heap's register file paths
would be timed optimistic.

Port budgets count from the mean clock arrival of the registers. In flat
timing the lanes' registers join that mean, which moves it 10.1 ps earlier
at FF (229.9 ps against 240.0 ps in the top's own view). Input hold at the
top's pins shrinks by the same amount, so ``out0_ready`` to the output
stage holds with +6.6 ps here and +16.7 ps in the top's own view. Sign-off
of the top keeps its own figure for these ports.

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
   different net names (section 3)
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
