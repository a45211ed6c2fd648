..  ---------------------------------------------------------------------
..  release-1.3.rst           Release run of version 1.3
..  ---------------------------------------------------------------------

=============================
Release run 1.3: make signoff
=============================

Release 1.3 is a new base on all layers: every macro clock gated on the
macro's own access and three register banks gated on their load (runs
power-01-split and power-02-gating), revision 3 (``ID`` 0x42455803,
IDCODE 0x30BE0001). ``make signoff SIGNOFF_J=12 SIGNOFF_FLAGS=--release``
ran on a clean clone of commit b385d27 with an empty build folder; it
built both levels from the RTL, signed off the lane and then the top, and
ran ``make signoff-scripts`` on the same layouts. ``make handoff`` and
``make handoff-check`` ran afterwards in the same clone, then
``signoff lock``: LOCK PASS, 0 of the 139 locked files changed. Every
step passed at its first run. ``make gate`` (scan flush and BIST on the
final netlists) is part of ``make signoff-scripts`` and passed there.

.. table:: Times of the release run (file dates in the clone)

   ================================= ==========
   Step                              Minutes
   ================================= ==========
   lane, RTL to GDS and views        7
   lane sign-off                     21
   top, RTL to GDS                   3
   top sign-off                      47
   project scripts                   45
   hand-off views and their check    about 25
   ================================= ==========

1 Lane
======

.. code-block:: text

   SIGNOFF PASS bex_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=65406 cell_area_um2=11384 wire_length_um=5.4589e+05
            power_mw=68.734 period_ns=0.714 setup_slack_ns=0.019674
            hold_slack_ns=0.00548 excepted_endpoints=328

The lane's picture of this run is the committed ``release-1.3-lane.png``,
byte for byte.

2 Top
=====

.. code-block:: text

   SIGNOFF PASS bex_top: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  faults   lane0_strip_bits_exchanged caught by lvs:shorts: 2 shorts
   PASS  levels   1 of 1
   PASS  record   16 of 16
   figures: synth_cells=43400 cell_area_um2=9281.9 wire_length_um=7.4413e+05
            power_mw=307.21 period_ns=0.714 setup_slack_ns=0 hold_slack_ns=0.004965
            excepted_endpoints=4196

The top is a new base, so ``frozen`` compares nothing (the configuration
names no base); the metal-only stage is shown on it by the trial below.
The top's setup reads 0.0 ps: the lockup latches borrow; its registers
keep +8.7 ps (table in section 3).

3 Sign-off figures
==================

Every figure equals that of the development build of run power-02-gating
to the last digit that sign-off writes, so the tables of that record stand
for this run. Slack by endpoint kind, from this run's endpoint rows
(``scripts/timing_split.py``), in ps:

.. table:: Worst slack at SS setup and FF hold by endpoint kind

   ======= ===== ====== ============ ======== ============ =======
   Level   Mode  Side   Registers    Latches  Clock gates  Outputs
   ======= ===== ====== ============ ======== ============ =======
   lane    func  setup  +19.7        +79.6    +55.6        +48.6
   lane    func  hold   +5.5         none     +73.3        +55.4
   lane    shift setup  +1827.8      +2094.1  +4213.1      +1002.6
   lane    bist  setup  +19.7        +79.6    +55.6        +48.6
   top     func  setup  +8.7         0.0      +72.6        +80.1
   top     func  hold   +5.0         none     +110.2       +54.4
   top     shift setup  +1583.9      0.0      +4230.1      +1243.9
   top     bist  setup  +8.7         0.0      +195.2       +80.1
   top     bist  hold   +5.0         none     +84.1        +54.4
   ======= ===== ====== ============ ======== ============ =======

.. table:: Sign-off figures of release 1.3

   ======================== ============================ ============================
   Figure                   bex_lane                     bex_top
   ======================== ============================ ============================
   power at SS, workload    68.73 mW (1.2: 156.2)        307.2 mW with its lanes
                                                         (1.2: 663.7), 32.3 mW own
   setup, SS / TT / FF      +19.7 / +89.1 / +104.9 ps    +8.7 / +122.0 / +179.9 ps
                            (func and bist)              (registers)
   hold, SS / TT / FF       +24.4 / +14.7 / +5.5 ps      +24.7 / +10.9 / +5.0 ps
   clock slew, TT           25.9 ps                      23.4 ps (limit 60)
   static drop, VDD / VSS   0.255% / 0.262%              0.676% / 0.878%
   cells                    65,406 synthesized,          43,400 synthesized,
                            74,575 placed                65,105 placed
   wire length              545,895 um                   744,134 um
   utilization              69.9%                        75.1%
   mutants, all / control   27 of 30 / 20 of 20          30 of 30 / 19 of 20
   coverage, lines /        100% / 100%                  99.84% / 99.68%
   branches
   drc, lvs                 pass, pass                   pass, pass
   ======================== ============================ ============================

The lane's surviving mutants are 1 (the heap's ``inserted`` stuck at 0)
and 6 (``lane_rst_n`` in the overflow count's reset), both of release 1.2,
and 11: the shared test enable of a heap level's gates stuck at 1 at the
``SE`` pin of heap 1's level 6 side 0 write gate, which holds that macro's
write clock open. The bench cannot see it, since an open write clock with
the write enable low writes nothing. The clock gate check finds it: with
that gate forced open in lane 0 (the mutant's effect, in one of the four
lanes), run in this clone as

.. code-block:: text

   make cgate-rtl-bad CGATE=build/cgate-mutant11 \
     CGATE_OPEN='u_lane0.u_sorter.g_heap[1].g_present.u_heap.g_macro_level[6].g_side[0].u_sram.u_write_gate'
   fakeregfile_32x46        16    32     34048     37072   3024      0       0
   CGATE FAIL: 118 clock pins of 70 macros over 4004 cycles, 4560 mismatches, 0 unknown, 0 probe faults

it counts 3,024 write-clock edges with no write on that macro (the other
1,536 mismatches are the forced-shut gate that the target always adds).
The mutant itself, as sign-off draws it, was not run through the check.
The top's control survivor 101 (a skid
buffer's ``take`` stuck at 1) is that of release 1.2.

4 Project scripts
=================

``make signoff-scripts`` ran on the same build. Every check passed and
every bad input failed, as each must. Lines from the scripts:

.. code-block:: text

   whole block: 363405 cells, SLVT 74667 (20.55%), limit 25%
   whole block: hold buffers 813.9 um2 of 54816.7 um2 (1.48%), limit under 7%
   final 69.9%: cells 11383.7 um2, taps 173.1 um2, macros 9490.9 um2, limit 75%
   widest channel 10.92 um (limit 12 um)
   sum of the levels, VDD 0.8876% at the workload's power (limit 2.40%)
   sum of the levels, VSS 1.0891% at the workload's power (limit 2.40%)
   scan_out paths check passed; bex_lane and bex_top route gates passed
   scan flush: 15 chains (lane), 60 chains of 1168 to 1187 cells (top), all pass
   gate-scan-top-bad: the swapped copy fails, as it must
   BIST PASS: clean, planted fault (bit 17 of a lane 2 heap macro),
   BIST_STATUS 7fffffffffffffffff with every macro model failing
   XCHECK PASS (four runs); the bad input fails with 51480 unknown samples
   flat timing: PASS; both bad inputs FAIL
   equivalence exit 0 (EQUIVALENT): lane final against RTL; top final against RTL
   func SS others +9.8 ps, latches 0.0 with 34 of 70 borrowing (make top-setup-split)
   top clock slew at TT: 24.8 ps worst clock pin (make top-clock-slew)
   base comparison (GDS and DEF) passed, trial against base; its three bad inputs FAILED
   CGATE PASS: 118 clock pins of 70 macros over 4004 cycles, 0 mismatches
   (RTL and final netlists); the forced gates fail the check at their own pins

The trial metal-only change (``make top-trial-eco``, run eco-03-top-trial)
was rebuilt in this clone on the release base: ``irq`` inverted by
``spare_r00_c01_inv_1``, 15 pins and 15 nets changed, 276,341 instances
with 0 masters changed, moved, missing or added, 15 base layers equal.
It is not released.

5 Hand-off views
================

``make handoff`` built the 29 views of both levels from the final
databases of this clone, and ``make handoff-check`` passed: the lane's 630
and the top's 1,006 ports agree across Verilog, power-aware Verilog, LEF,
Liberty of each corner and SDC of each mode, the top's 782 north pins are
listed in order, and every file's size and SHA-256 match
``manifest.tsv`` (SHA-256 6d9cfeefedcfffaa...). Each timing view was
written in a session of its own corner. First 16 digits of each SHA-256:

.. code-block:: text

   gds/bex_lane.gds                129567804  9d67bb133465d07f
   lef/bex_lane.lef                   109417  ee5f35e00b0faa40
   verilog/bex_lane.v               10447022  5334ae5b060a1552
   verilog/bex_lane.pg.v            30235716  f818ab8b1b0c680e
   lib/bex_lane_SS.lib               1753450  e0e6fca8a695ead5
   spef/bex_lane_SS.spef           105414136  cacbb351752e8881
   lib/bex_lane_TT.lib               1805170  905f6c3b2ca02758
   spef/bex_lane_TT.spef           105414134  73b92879bbc5e755
   lib/bex_lane_FF.lib               1783080  1772610c15aa86ee
   spef/bex_lane_FF.spef           105414127  a704df7adf192b27
   sdc/bex_lane_func.sdc              285439  df33731cc1874a3a
   sdc/bex_lane_shift.sdc             286026  f7e59d858126a28b
   sdc/bex_lane_capture.sdc           286026  31ec260d0dbbdfcf
   sdc/bex_lane_bist.sdc              285439  87250e277d488643
   gds/bex_top.gds                 243512914  44889bef240bb8f7
   lef/bex_top.lef                    174753  4b4b2d63a4a3cefc
   verilog/bex_top.v                17262678  d431c920da9028b7
   verilog/bex_top.pg.v             24284514  b08020fce8639018
   lib/bex_top_SS.lib                2240948  07002cffb49adece
   spef/bex_top_SS.spef            106125165  3374865812af9367
   lib/bex_top_TT.lib                2207812  e116e98d75d031d4
   spef/bex_top_TT.spef            106125165  b5080bd24acc62fe
   lib/bex_top_FF.lib                2205142  49ef5fc797801408
   spef/bex_top_FF.spef            106125166  fa0226e1f208ba4e
   sdc/bex_top_func.sdc               412686  f3628bde783e2992
   sdc/bex_top_shift.sdc              421334  2635dd2420899863
   sdc/bex_top_capture.sdc            421334  5054843369661f28
   sdc/bex_top_bist.sdc               412686  40043a59f364d032
   pins/north_pins.txt                 27493  836f2e517a3bfc78

.. table:: Other files of the release build (first 16 digits of SHA-256)

   ================================== ==================
   File                               SHA-256
   ================================== ==================
   lane ``synth/bex_lane.v``          3cfca08e5107d8d5
   lane ``final/bex_lane.def``        2d01961e998500bb
   lane ``views/bex_lane_SS.lib``     7f3c4f3be9aac133
   lane ``views/bex_lane_TT.lib``     f299796ffa2caf11
   lane ``views/bex_lane_FF.lib``     7898d24b60f7be2f
   top ``synth/bex_top.v``            767e425ba1b35988
   top ``final/6_final.def``          06b842ec0133c617
   trial ``trial_eco/6_final.def``    c7967fde1bf51273
   trial ``trial_eco/6_final.gds``    a507c6beba372eae
   ================================== ==================

6 Continuous integration
========================

``.ci/run`` on a clean clone of commit b385d27 with an empty HOME
ended with exit status 0 in 1,230 s; its log was not kept. ``.ci/run``
on a clean clone of commit 26ca38d (this record's first commit, which
changes only records and the README) with an empty HOME ended with exit
status 0 in 1,116 s; the project checks' bad inputs in it (SLVT, hold
buffers, utilization, channels, a swapped scan chain) failed, as each
must. Lines from its log:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 98 s          (lane)
   PASS  mutants      2 of 2 items passed, 232 s           (lane)
   PASS  bench        17 of 17 items passed, 83 s          (top)
   bex_lane route gate passed
   bex_top route gate passed
   Verdict: EQUIVALENT (exit 0)                            (lane and top)
   PASS  sdc          38 of 38 items passed, 234 s         (lane)
   PASS  sdc          40 of 40 items passed, 263 s         (top)
   SCAN PASS
   BIST PASS
   CGATE PASS: 118 clock pins of 70 macros over 4004 cycles, 0 mismatches   (RTL, netlists)
   bench-scan-bad: the late scan_in fails the strobe window and clock edge rules, as it must

7 Not checked
=============

* The SRAM macros have typical-only timing views and no layout: their
  paths are estimates, and LVS and DRC take them as their LEF pins.
* Sign-off's deck ran on a sample of the windows of each die (65 of 325
  in the lane, 378 of 1,888 in the top), as at every release.
* Power and drop rest on the workload's activity from a run without cell
  delays (no glitch power) and on the requirements' fixed per-macro
  figures.
* The top's lockup latches borrow in func and bist at SS (34 of 70),
  where none did in release 1.2; sign-off passes them, and the scan path
  that they feed is unused in function. Listed open in the README.
