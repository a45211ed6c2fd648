..  ---------------------------------------------------------------------
..  speed-01-paths.rst        Release 1.3 timed at the 1.50 GHz grade
..  ---------------------------------------------------------------------

==================================================
Speed run 01: release 1.3 at 667 ps
==================================================

Release 1.3 closes at 714 ps with +19.7 ps of setup in the lane and +8.7
ps at the top's registers at SS. This run times its layouts at the 1.50
GHz grade (667 ps, setup uncertainty 21.5 ps), finds the failing classes
and their worst paths, and tries the two levers that the plan in the
specification, section 14, rests on before any RTL change: synthesis and
layout aimed at 667 ps, and a write clock skew on the heap's register
files.

Four builds were timed. Each figure rests on the SRAMs' typical-only
views and is an estimate.

.. table:: Builds of this run

   ===== ========================================= ======================================================
   Build Design                                    Timed by
   ===== ========================================= ======================================================
   A     release 1.3 (commit f5a6aba, the design    ``signoff run --only slack`` of both levels and
         of b385d27), built from a clean folder     ``make flat-check``, with the constraints of commit
         at 714 ps                                  1617782 (667 ps)
   B     lane of release 1.3's RTL, synthesized     the flow's own placed report (ideal clocks)
         and placed at 667 ps (commit df4ca30)
   C     build B routed at 667 ps                   ``signoff run --only slack``, func at SS
   D     build B with the register files' write     ``signoff run --only slack``, every mode and corner
         clocks 40 ps after the registers' clock,
         routed at 667 ps
   ===== ========================================= ======================================================

.. code-block:: text

   signoff run signoff/bex_lane.toml --only slack -j 4 --out build/so-667-lane
   signoff run signoff/bex_top.toml --only slack -j 4 --out build/so-667-top
   python3 scripts/path_classes.py build/so-667-lane --modes func bist --corners SS
   python3 scripts/path_split.py pairs build/so-667-lane --out pairs.txt
   PATH_ODB=... PATH_SPEF=... PATH_SDC=constraints/bex_lane.sdc SIGNOFF_MODE=func \
     openroad -exit flow/common/path_split.tcl
   python3 scripts/path_split.py split split.rpt --period 667

1 Release 1.3 at 667 ps
=======================

Build A fails at both levels, at SS in the functional and BIST modes
alike. Hold keeps +5.5 ps in the lane and +5.0 ps in the top at FF, since
no hold check depends on the period. The classes with endpoints below zero
are these (``scripts/path_classes.py``).

.. table:: Failing classes of build A, func at SS

   ====== ============================= ========= ======== ==========================================
   Level  Class                         Endpoints Worst ps Worst path
                                        below 0
   ====== ============================= ========= ======== ==========================================
   lane   heap level 6 (register file)  95        -27.3    level 7 read data to level 6 write data
   lane   heap level 7 (register file)  20        -18.1    level 7 read data to its write data
   lane   heap level 8 (register file)  39        -17.4    insert entry register to write data
   lane   heap level 5 (flops)          408       -15.5    level 6 read data to node registers
   lane   strip cutter                  1         -8.2     turned buffer to a left base register
   top    dealer                        24        -38.3    strip edge to ``queue_full``
   top    output stage                  339       -34.9    ``out2_ready`` to pin register data
   top    input buffer                  170       -30.6    ``in_data`` to pin register
   top    crossbar                      71        -10.4    source queue to source queue
   ====== ============================= ========= ======== ==========================================

In the lane 563 of 31,565 endpoints fail, in the top 604 of 25,166 (235 in
BIST mode, where the output stage is held). The lane's ports keep +6.5 ps,
heap levels 0 to 4 +7.3 ps, the clock gate enables +8.6 ps, and every other
lane class more. The top's lane ports keep +21.4 ps and its clock gate
enables +25.6 ps. Flat timing of build A gives -37.2 ps at SS in func and
bist, -18.5 ps of it through a lane boundary (``u_lane2``'s
``u_xout_port.main_valid`` into the crossbar's source register data
enables), and +6.5 ps of hold at FF.

The worst path of each class splits as in the specification, section
14.2 (``scripts/path_split.py``). Two splits decide the plan. The heap's
level 6 path has 239.8 ps of macro clock to output, 343.7 ps of cells in 13
levels and 13.0 ps of wire against 55.0 ps of macro setup, and its clocks
cost 21.1 ps net of the common path's pessimism. The input buffer's path
carries six hold buffers of about 28 ps each at SS, while its hold at FF
keeps +46.8 ps at sign-off.

.. code-block:: text

   class                    slack    skew  crpr  clk-q  cells levels   wire  setup     io
   heap level 6             -27.3   -45.2  24.1  239.8  343.7     13   13.0   55.0    nan macro launch
   heap level 7             -18.1   -42.0  35.1  239.8  350.8     16   10.9   55.0    nan macro launch
   heap level 8             -17.4   -45.3  24.1  121.9  459.7     21    5.1   55.0    nan
   heap level 5             -15.5   -49.5  13.7  239.8  352.0     16   12.1   21.6    nan macro launch
   strip cutter              -8.2   -37.7  24.4   73.0  527.7     17    7.3   32.4    nan
   dealer                   -38.3   -64.2  41.1   89.3  517.0     20   24.0   30.7    nan
   output stage             -34.9   -62.1   0.0    0.0  273.8     11   27.3   32.3  285.0
   input buffer             -30.6   -87.0   0.0    0.0  244.9      8    4.8   19.6  320.0
   crossbar                 -10.4   -67.9  30.6   96.9  475.8     17   13.1   33.0    nan

The skew column is the capture clock's latency less the launch clock's,
both derated; the pessimism column gives back the common path's part.
For a port path the launch is the mean clock arrival that the port budget
counts from. Each row's items add to its slack within 0.3 ps of rounding.

2 Synthesis and layout aimed at 667 ps
======================================

Build B, the same RTL synthesized and placed at 667 ps, fails at one end
by 8.5 ps with ideal clocks: level 6's read data to its own write data,
239.8 ps of macro and 359.2 ps of logic and wire. Level 5's node registers
keep +14.0 ps and level 7's read address +21.2 ps. Synthesis and repair at
the grade thus take back most of what build A loses, and the heap's
register-file write data is what remains.

Build C, build B routed, fails 118 endpoints in func at SS: the lane ports
(55, worst -15.4 ps, ``ref_valid`` into ``u_ref_port``'s data enables) and
heap level 6 (63, worst -10.3 ps); every other class passes, heap level 7
by +0.5 ps. Its flow's own last stage read -16.7 ps. The lane port miss
comes and goes between builds: the same port keeps +6.3 ps in build D.

3 Write clock skew
==================

Build D gives each register file's write clock gate the register leaf's
own net and aims the write clock 40 ps after the leaf's registers. The
tree log shows every write clock within -7.8 to +4.6 ps of that target.
Sign-off's slack check passes in every mode and corner:

.. code-block:: text

   figures: period_ns=0.667 setup_slack_ns=0.006301 hold_slack_ns=0.006967
   SIGNOFF PARTIAL bex_lane (not signed off): 1 passed; not run: ...

.. table:: Build D, func at SS, by class

   ====================== ========= ==========
   Class                  Endpoints Worst (ps)
   ====================== ========= ==========
   lane ports             2,156     +6.3
   heap level 5           5,684     +8.0
   heap level 6           386       +8.9
   orientation            1,734     +9.8
   heap level 7           386       +10.0
   heap level 8           393       +10.3
   ====================== ========= ==========

Every class not listed keeps more. Build D's last stage holds 76,922
cells, 15.6% of them SLVT, and 3,793 hold buffers (245.0 um2, 2.15% of the
lane's cell area, against 2,124 in build C). The skew closes the heap
budget of the specification, section 14.3, and build D is the lane of the
next run.

4 Hold buffers of release 1.3
=============================

The lane's hold buffers rose from 1,670 in release 1.2 to 2,427 in
release 1.3. Both lanes were rebuilt from their own commits (1796ff7 and
f5a6aba, their DEFs equal to the releases' by checksum) and each hold
buffer was followed to the endpoint that its chain reaches
(``scripts/hold_buffer_sinks.tcl``, flow mode at FF on each lane's own
routed extraction). The macros' inputs fell from 630 to 598 buffers; the
rise is on scan inputs.

.. table:: Hold buffers by endpoint, releases 1.2 and 1.3

   ======================================== ===== ===== ======
   Endpoint class                           1.2   1.3   Change
   ======================================== ===== ===== ======
   definition cache queue, scan input       10    353   +343
   stepper word queue, scan input           6     254   +248
   heap control registers, scan input       31    166   +135
   BIST collars, scan input                 3     89    +86
   heap flop levels, scan input             236   301   +65
   heap control registers, data             0     53    +53
   register file inputs, all                630   598   -32
   port registers, data                     685   443   -242
   others                                   69    170   +101
   all                                      1,670 2,427 +757
   ======================================== ===== ===== ======

Hold binds at FF in every class. Two effects of release 1.3's clock gates
cause the rise. The chains run through the newly gated definition cache
and stepper word queues, so 1,143 scan hops now go from the registers of
one gate to those of another (58 in 1.2); such a hop shares less of the
tree, gets a median of 14.7 ps of common-path credit against 23.3 ps under
one gate, and keeps a median of 13.9 ps of hold without buffers against
27.7 ps. 474 of these hops carry buffers, and none of the 5,264 hops under
one gate does. And each memory gate hangs on the feed net of its nearest
register leaf, whose registers then arrive 6 ps later at FF (173.9 against
167.9 ps mean), so paths into them from other leaves see a median skew of
+9.0 ps (+0.3 ps in 1.2). Most of the new buffers pad the repair margin of
8 ps rather than real misses: without them 7 of 258 definition cache queue
and 5 of 250 stepper queue scan inputs would miss hold at FF. The global
route stage added 1,154 of them in 1.3 (314 in 1.2).

5 Lockup latches
================

In build A, 34 of the top's lockup latches at the lanes' scan inputs
borrow at SS in func and bist. Each chain's head ends where the top's one
scan path is cut, high in the west column or in the north band, 166 to
445 um from its latch below the lane's south-edge scan input
(``scripts/scan_head_hops.py`` on build A's DEF); chain 31's head ends at a
register beside lane 2's north ports, 397.5 um away, and eight slew
buffers (about 360 ps) bring the bit to its latch, which borrows 181 ps.
The hop into a lane is exempt from the 60 um limit, since it ends at a
partition port. Release 1.2 had no borrowing latch; its run record gives
no hop lengths, so the change of order between the two releases was not
measured.

The planner now ends each head at the free register nearest its lane's
scan input where a run of short hops reaches one, and falls back to the
cut otherwise. On build A's placement that brings the heads to 142 to 324
um (45 of 60 over 200 um); the south band's registers are nearly all
tails already, and the channels hold none. On the top of run
speed-02-grade no run of short hops reached a register near the inputs,
the planner fell back to the cut, and the heads end 143 to 441 um away;
there 4 of 71 latch endpoints borrow in func and bist, at most 34.8 ps,
against a window of 290 ps (half the period less the uncertainty and the
latch's setup).
