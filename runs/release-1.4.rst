..  ---------------------------------------------------------------------
..  release-1.4.rst           Release run of version 1.4
..  ---------------------------------------------------------------------

=============================
Release run 1.4: make signoff
=============================

Release 1.4 is the 1.50 GHz grade of the block on a new base on all
layers, revision 4 (``ID`` 0x42455804, IDCODE 0x40BE0001): the core clock
at 667 ps in the functional and BIST modes (runs speed-01-paths and
speed-02-grade). The run took a clean clone with an empty build folder. ``make lane`` and ``make top`` built both levels from
the RTL, byte for byte the final DEFs of the development build of run
speed-02-grade. The steps of ``make signoff`` then ran one by one, since
the top's power row of ``runs/signoff.csv`` was written before the lane's
release run existed:

.. code-block:: text

   make signoff-lane SIGNOFF_J=12 SIGNOFF_FLAGS=--release
   make signoff-top -o signoff-lane SIGNOFF_J=12 SIGNOFF_FLAGS=--release
   make signoff-scripts      (its layout-only targets started beside the top's sign-off)
   make handoff; make handoff-check; signoff lock

The clone was made at commit 302502b and built there. It was
fast-forwarded to f09ddea (the record rows) before the lane's sign-off,
to 8689510 (the top's power row, the level's power as sign-off counts it)
before the top's, and to 5656ea5 to run flat timing's bad inputs again
(below); these commits change only ``runs/``, ``doc/`` and that bad input,
and make rebuilt no stage after them. Each sign-off passed at its first
run.

The run was split so because the top's sign-off counts each lane copy at
the lane's own sign-off power: the top's power row was written as the
top's own 34.58 mW from its record run plus four times the lane's 71.59
mW, 320.94 mW, and the top's release run then gave exactly 320.94 mW, so
its record check passed. Flat timing's bad period input (``make
flat-check-bad``) passed at 8689510, which a bad input must not: the top
SDC now takes the core period from a variable, which the old edit did not
touch. Commit 5656ea5 scales that variable too; the target then failed its
bad inputs as it must (``FAIL SS func: setup_wns -61.9 ps``), and every
other project script passed at 8689510.

1 Lane
======

.. code-block:: text

   SIGNOFF PASS bex_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=65699 placed_cells=76922 cell_area_um2=11388 power_mw=71.589
            period_ns=0.667 setup_slack_ns=0.006301 hold_slack_ns=0.006967
            clock_slew_ps=28.438 ir_drop_pct=0.19127 excepted_endpoints=328
   power total 71.59 mW on the run test=workload, mode func, corner SS
   power period/clk_core the workload test=workload runs clk_core at 0.668 ns, and the mode func signs it off at 0.667 ns
   mutants all 90 % (at least 85), 27 of 30 caught
   mutants control 100 % (at least 70), 20 of 20 caught

2 Top
=====

.. code-block:: text

   SIGNOFF PASS bex_top: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  faults   lane0_strip_bits_exchanged caught by lvs:shorts: 2 shorts
   PASS  levels   bex_lane .../lane-signoff/report.json says PASS
   PASS  record   16 of 16
   figures: synth_cells=43028 placed_cells=64145 cell_area_um2=9220.7 power_mw=320.94
            period_ns=0.667 setup_slack_ns=0 hold_slack_ns=0.008745 clock_slew_ps=23.204
            excepted_endpoints=4238
   ir drop/VDD 0.70587 % (at most 2)
   ir drop/VSS 0.89492 % (at most 2)
   mutants all 100 %, 30 of 30; control 100 %, 20 of 20

The top's setup reads 0.0 ps because 4 of its 71 lockup latch endpoints
in func and bist borrow, at most 34.8 ps of a 290 ps window (run
speed-02-grade); its registers keep +14.2 ps.

3 Sign-off figures
==================

The layouts are those of run speed-02-grade byte for byte (final DEFs
compared), so its slack tables by endpoint kind stand for this run.

.. table:: Sign-off figures of release 1.4 against release 1.3

   ======================== ============================ ============================
   Figure                   bex_lane                     bex_top
   ======================== ============================ ============================
   core period              667 ps (714)                 667 ps (714)
   power at SS, workload    71.59 mW (68.73), bar 75.6   320.9 mW with its lanes
                                                         (307.2), bar 337.9; 34.6 mW
                                                         own (32.3)
   setup, SS / TT / FF      +6.3 / +77.6 / +93.1 ps      +14.2 / +114.3 / +153.3 ps
                                                         (registers)
   hold, SS / TT / FF       +21.2 / +12.9 / +7.0 ps      +23.9 / +15.7 / +8.7 ps
   clock slew, TT           28.4 ps (25.9)               23.2 ps (23.4), limit 60
   static drop, VDD / VSS   0.189% / 0.191%              0.706% / 0.895%
   cells                    65,699 synthesized,          43,028 synthesized,
                            76,922 placed                64,145 placed
   mutants, all / control   27 of 30 / 20 of 20          30 of 30 / 20 of 20
   coverage, lines /        100% / 100%                  99.85% / 99.69%
   branches
   drc, lvs                 pass, pass                   pass, pass
   ======================== ============================ ============================

The lane's FF setup figure of sign-off (+93.1 ps) is its worst over every
endpoint kind, outputs included; registers alone keep +116.1 ps. Power at
1.50 GHz is 4.2% above release 1.3's in the lane and 4.5% in the block,
less than the 7.0% of the frequency because the macros' fixed figures do
not scale.

4 Project scripts
=================

Lines from ``make signoff-scripts``, every check passing and every bad
input failing:

.. code-block:: text

   whole block: 371833 cells, SLVT 59071 (15.89%), limit 25%
   whole block: hold buffers 1201.6 um2 of 54773.7 um2 (2.19%), limit under 7%
   final 69.9%: cells 11388.2 um2, taps 173.1 um2, macros 9490.9 um2, limit 75%
   widest channel 10.92 um (limit 12 um)
   sum of the levels, VDD 0.8586% at the workload's power (limit 2.40%)
   sum of the levels, VSS 1.0447% at the workload's power (limit 2.40%)
   scan_out paths check passed; bex_lane and bex_top route gates passed
   scan flush: 15 chains, 2040 shift cycles, 15 chains pass, 0 fail
   scan flush: 60 chains, 2420 shift cycles, 60 chains pass, 0 fail
   BIST PASS: clean, planted fault, every macro failing (70 bits), seed fault
     (lane 2 heap 1 level 7 side 1, bit 17)
   XCHECK PASS (four runs); the bad input fails with 51472 unknown samples
   flat timing: PASS; both bad inputs FAIL
   Verdict: EQUIVALENT (exit 0), lane final and top final against the RTL
   func SS others +14.2 ps, latches 0.0 with 4 of 71 borrowing (make top-setup-split)
   top clock slew at TT: 24.5 ps worst clock pin (make top-clock-slew)
   base comparison (GDS and DEF) passed, trial against base; its three bad inputs FAILED
   CGATE PASS: 118 clock pins of 70 macros over 4016 cycles, 0 mismatches (RTL, final netlists)
   CGATE MUTANT: SE stuck at 1 at bex_tb.dut.u_lane0...g_macro_level[6].g_side[0].u_sram.u_write_gate.u_icg (and lanes 1 to 3)
   CGATE FAIL: 118 clock pins of 70 macros over 4016 cycles, 12120 mismatches, 0 unknown, 0 probe faults
   CGATE STUCK CHECK PASS: the report fails at the 4 stuck gates' pins alone, 12120 edges without an access
   GRADE PASS: 4 files follow clk_core 667 ps; the bad input fails

The top's chains are 1,177 to 1,178 cells (0.08%), its longest hop 59.3 um
and 131 lockup latches, from the top's floorplan check. The trial
metal-only change (``make top-trial-eco``, run eco-04-top-trial) was
rebuilt in this clone on the release base: ``irq`` inverted by
``spare_r00_c01_inv_0``, revision 4 to 5 on bit 0, 275,643 instances
unchanged, 15 base layers equal. It is not released.

5 Hand-off views
================

``make handoff`` built the 29 views of both levels from the final
databases of this clone, and ``make handoff-check`` passed: the top's
1,006 ports agree across Verilog, power-aware Verilog, LEF, Liberty of
each corner and SDC of each mode, its 782 north pins are listed in order,
and every file's size and SHA-256 match ``manifest.tsv`` (SHA-256
32a5184259860dc7...). The functional and BIST constraint files give
``clk_core`` 667 ps. ``signoff lock`` then passed: 0 of 143 locked files
missing or changed. First 16 digits of each SHA-256:

.. code-block:: text

   gds/bex_lane.gds                134392788  749c682e5957fc39
   lef/bex_lane.lef                   109463  f34d91299a944fab
   verilog/bex_lane.v               10649066  d017ad0d56e1ddb4
   verilog/bex_lane.pg.v            30544829  380f34c72f46b9f9
   lib/bex_lane_SS.lib               1771024  723dddcb38095146
   spef/bex_lane_SS.spef           105771605  065643670bde8e17
   lib/bex_lane_TT.lib               1831098  3276c1dcefcd4e55
   spef/bex_lane_TT.spef           105771602  338ad4357a37efdb
   lib/bex_lane_FF.lib               1819234  0e626915c1776ec6
   spef/bex_lane_FF.spef           105771604  5a2b685cafb7744b
   sdc/bex_lane_func.sdc              328211  899de572d2549d81
   sdc/bex_lane_shift.sdc             328798  8ad997845f9f9de2
   sdc/bex_lane_capture.sdc           328798  4ae72a91a0101f17
   sdc/bex_lane_bist.sdc              328211  da4221d0566428a8
   gds/bex_top.gds                 247273632  73b4b4a208f9b046
   lef/bex_top.lef                    174753  4b4b2d63a4a3cefc
   verilog/bex_top.v                17203524  b601bc74798d40d7
   verilog/bex_top.pg.v             24202848  38a85a7514b4ce4b
   lib/bex_top_SS.lib                2353486  9e7e98ed7dd36c33
   spef/bex_top_SS.spef            104138801  2328e48d60706080
   lib/bex_top_TT.lib                2347322  78ce36edd3fc816c
   spef/bex_top_TT.spef            104138800  2a89a7d5b140a7ed
   lib/bex_top_FF.lib                2344490  db0da7988eec74dc
   spef/bex_top_FF.spef            104138801  52cee2c857588c9c
   sdc/bex_top_func.sdc               434582  8941c713e35420b0
   sdc/bex_top_shift.sdc              443230  ffd1915b434a38d8
   sdc/bex_top_capture.sdc            443230  6ab2b63afd783588
   sdc/bex_top_bist.sdc               434582  4f227532097555b2
   pins/north_pins.txt                 27493  836f2e517a3bfc78

6 Continuous integration
========================

``.ci/run`` on a clean clone of commit 5656ea5, with an empty HOME, ended
with exit status 0 in 2,306 s, while the release's top sign-off and its
scripts ran beside it on the same machine. Lines from its log:

.. code-block:: text

   GRADE PASS: 4 files follow clk_core 667 ps (flow 667 ps)
   GRADE FAIL: 1 disagreements in 4 files                   (its bad input)
   PASS  bench        15 of 15 items passed, 219 s          (lane)
   PASS  mutants      2 of 2 items passed, 591 s            (lane)
   PASS  bench        17 of 17 items passed, 289 s          (top)
   bex_lane route gate passed
   bex_top route gate passed
   Verdict: EQUIVALENT (exit 0)                             (lane and top)
   PASS  sdc          38 of 38 items passed, 572 s          (lane)
   PASS  sdc          40 of 40 items passed, 471 s          (top)
   SCAN PASS
   BIST PASS
   CGATE PASS: 118 clock pins of 70 macros over 4016 cycles, 0 mismatches
   bench-scan-bad: the late scan_in fails the strobe window and clock edge rules, as it must

7 Not checked
=============

* The SRAM macros have typical-only timing views and no layout: their
  paths are estimates, and LVS and DRC take them as their LEF pins.
* Power and drop rest on the workload's activity from a run without cell
  delays (no glitch power) and on the requirements' fixed per-macro
  figures.
* The locked gate-level and four-state benches run at 714 ps without
  delays; BIST at 1.50 GHz is shown by the bench at 0.667 ns on the RTL and
  by BIST-mode timing at 667 ps.
* The top unit bench ``tb_top`` (locked) expects the IDCODE of release 1.0
  and fails that check, as since release 1.2; it is outside CI and
  sign-off.
