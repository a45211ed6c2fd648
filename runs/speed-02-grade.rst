..  ---------------------------------------------------------------------
..  speed-02-grade.rst        First attempt at the 1.50 GHz grade
..  ---------------------------------------------------------------------

================================================
Speed run 02: both levels at 667 ps
================================================

This is the first attempt at the 1.50 GHz grade. It follows the plan of
the specification, section 14.4, whose heap budget (section 14.3) closes
on paper with a 40 ps write clock skew, and run speed-01-paths, whose
build D showed that budget on a routed lane. Both levels were built at
commit 1854e51 with the flow at 667 ps, and the lane is build D of that
run (the lane's inputs did not change in between, and make rebuilt none of
its stages).

.. figure:: speed-02-grade-top.png

   Routed top: input buffer macros in the west column, four lanes, the
   crossbar and output stage in the north band.

.. figure:: speed-02-grade-lane.png

   Routed lane with the nets hidden: macros green, cells grey, the 53
   clock gates ringed in magenta, the write gates beside the register files
   in the south half.

1 Changes
=========

.. table:: Changes of this attempt

   =============== ===========================================================================
   Unit            Change
   =============== ===========================================================================
   all             core grade 667 ps in both SDCs and design files; synthesis and layout
                   aimed at it; setup uncertainty 21.5 ps
   lane tree       each register file's write clock 40 ps after its leaf's registers
   dealer          ``queue_full`` for both outcomes of the write; the lane filter compares
                   the sum directly
   output stage    register pair written and read in turn (``bex_skid_select``)
   crossbar        source registers load while empty (``bex_skid_open``)
   memory BIST     a second, descending read of the zeros background (11 operations a word)
   top routed      hold buffers of the fastest flavour taken off failing paths where hold
   repair          keeps twice the margin (none was taken in this run)
   top scan        each head ends at the free register nearest its lane's scan input where
                   short hops reach one (none did on this placement; heads end at the cut)
   revision        4 (``ID`` 0x42455804, IDCODE 0x40BE0001)
   =============== ===========================================================================

2 Timing
========

Sign-off's slack check passes at both levels in every mode and corner
(``signoff run --only slack``), with the lane's period figure 0.667:

.. code-block:: text

   bex_lane  figures: period_ns=0.667 setup_slack_ns=0.006301 hold_slack_ns=0.006967
   bex_top   figures: period_ns=0.667 setup_slack_ns=0 hold_slack_ns=0.008745

.. table:: Worst slack by endpoint kind (ps, ``scripts/timing_split.py``)

   ====== ===== ====== ========== ======= =========== =======
   Level  Mode  Side   Registers  Latches Clock gates Outputs
   ====== ===== ====== ========== ======= =========== =======
   lane   func  SS     +6.3       +11.8   +33.9       +51.9
                setup
   lane   func  FF     +7.0       none    +43.4       +52.1
                hold
   lane   func  SS     +21.2      none    +126.3      +115.8
                hold
   lane   func  FF     +116.1     +130.7  +315.0      +93.1
                setup
   lane   shift SS     +1,827.7   +2049.8 +4,238.5    +1,006.6
                setup
   top    func  SS     +14.2      0.0     +60.4       +69.1
                setup
   top    func  FF     +8.7       none    +109.8      +58.8
                hold
   top    func  SS     +23.9      none    +214.8      +117.5
                hold
   top    func  FF     +153.3     +84.9   +340.2      +159.3
                setup
   top    bist  SS     +14.2      0.0     +89.4       +69.1
                setup
   top    bist  FF     +8.7       none    +95.5       +58.8
                hold
   top    shift SS     +1,682.7   0.0     +4,264.9    +1,289.8
                setup
   ====== ===== ====== ========== ======= =========== =======

The lane's BIST mode gives the func figures. Every class of the top
passes at SS in func: the input buffer by +14.2 ps (``in_data`` into its
pin registers, none of whose hold buffers the routed repair needed to
take off), the dealer by +24.7 ps (``queue_full`` no longer the worst),
the crossbar by +42.9 ps, the output stage by +55.4 ps, its outputs by
+69.1 ps through the new read select, and the lane boundary by +42.2 ps.

Flat timing of both levels (``make flat-check``) passes in every mode and
corner. Through the lane boundary data paths keep +53.4 ps of setup at SS
(-18.5 ps in release 1.3's layout at 667 ps) and +42.5 ps of hold at FF;
the worst hold anywhere is +7.3 ps at FF.

.. code-block:: text

   mode     corner    setup       TNS    hold     TNS  d-setup  d-hold  c-setup  c-hold
   func     SS          0.0       0.0    21.1     0.0     53.4    77.9    671.0   327.6
   func     FF         95.0       0.0     7.3     0.0    291.1    42.5    827.3   348.5
   bist     SS          0.0       0.0    21.1     0.0     53.4    77.9    671.0   327.6
   bist     FF         95.0       0.0     7.3     0.0    291.1    42.5    827.3   348.5
   flat timing: PASS

The top's lockup latches: 4 of the 71 latch endpoints timed in func and
bist borrow, at most 34.8 ps (``scan_lockup_33_in``), against a window of
290 ps; in shift and capture 60 of 131 borrow, at most 713.4 ps, against
2,330 ps. Each latch's path was reported alone
(``scripts/path_split.py --latches``, ``--window``), and none lies beyond
its window.

3 Bench, coverage and mutants
=============================

The bench, coverage and mutant checks of sign-off pass at both levels on
this RTL, at the design files' period of 0.667 ns (``make function``):
lane 15 of 15 bench items, mutants 27 of 30 and control 20 of 20 with the
survivors 1, 6 and 11 of release 1.3; top 17 of 17 bench items,
``bench_cycles_per_trapezoid`` 2.0, mutants 30 of 30 and control 20 of 20.
The bench's three BIST runs had failed at 0.667 ns on the RTL with March
C- alone, which ends before the bench's first read of the done bit, and
pass with the 11-operation run (specification, section 8.2).

4 Not run here
==============

Power, drop, clocks, electrical, DRC and LVS were not judged in this run;
the release run judges them with the rest of sign-off.
