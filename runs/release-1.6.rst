..  ---------------------------------------------------------------------
..  release-1.6.rst           Release run of version 1.6
..  ---------------------------------------------------------------------

=====================================================================
Release run 1.6: STATUS[8] with the core clock stopped, made in metal
=====================================================================

Release 1.6 is revision 6 (``ID`` 0x42455806, IDCODE 0x60BE0001), made on
the routed base of release 1.5 by a change of metal and vias alone. It
mends one defect of the registers and feeds the top's sign-off drop from
the bumps of the layout that it signs off. The core clock stays at
667 ps, and the lane is the lane of release 1.5.

1 The defect and its test
=========================

``STATUS[8]``, the fabric copy of the overflow counts, the dropped bits and
the interrupt's growth test took the core's reset state from one
``clk_core`` register (``core_resetting`` in ``bex_top``), set
synchronously by the synchronized core reset and taken into ``clk_fabric``
by ``u_core_reset_sync``. While ``clk_core`` is stopped that register keeps
its power-up value, or its last value after the core has run, so
``STATUS`` read 0 with ``rst_core_n`` low. Release 1.5 had removed the same
cause from the bus's pending flag alone, by taking the core reset pin into
``clk_fabric`` (``u_core_pin_sync``). At ECO level 6 the registers' core
reset state is the OR of both synchronized levels, so ``STATUS[8]``
follows the pin without ``clk_core``, and the core register holds it after
the release until the heaps have cleared. The change stands behind the
package's ECO level, so the base's synthesis at level 5 is unchanged.

The check ``status_in_reset`` of the top-level testbench rides in the
``powerup_bus`` part of the ``ahb`` run (also ``+test=powerup_bus``). With
the core reset pin low and ``clk_core`` stopped after the fabric release,
it reads ``ID``, then ``STATUS`` and ``OVERFLOW0`` three times, and polls
``STATUS`` from the clock start until ``in_ready`` rises, once from
power-up and once after the core has run. Lines from the simulator:

.. code-block:: text

   1.5 RTL (commit af42f55), and the 1.6 RTL at level 5:
   ERROR 116.423 ns, core cycle 0: status_in_reset, power-up: 014 reads 00000000 (hresp 0, 0 waits)
         with clk_core stopped, expected 00000100          (four-state simulator: 00000X00)
   ERROR 340.173 ns, core cycle 174: status_in_reset, core clock stopped: 014 reads 00000000
         (hresp 0, 0 waits) with clk_core stopped, expected 00000100
   BENCH FAIL (ahb +macro_fault=all: 6 errors)

The second case fails in every power-up state. The first failed in 14 of
32 random power-up states of the two-state simulator (in 8 of them
``OVERFLOW0`` also read a snapshot of random core counts). The polling
part never failed on the 1.5 RTL, since ``clk_core`` running with the
reset asserted sets the core register at once; with ``core_resetting``
cleared at the release instead of after the heaps' clear (a hand-applied
change, not kept) it fails: ``014 reads 00000000 ... 27 cycles after
clk_core started, expected 00000100``. At level 6 the ``ahb`` and
``powerup_bus`` runs pass in both simulators, ``powerup_bus`` in 32
random power-up states, and all twelve runs pass together (15.5 s).

2 The metal-only change
=======================

The route stage now writes the base to ``build/top/base``. Synthesized
at level 5 from the 1.6 RTL, the top's netlist is byte for byte that of
the 1.5 RTL, so the base is the layout of release 1.5. A stage of
``make top`` then runs ``flow/top/eco.tcl`` with the plan
``flow/top/status_plan.tcl`` into ``build/top/final``:

.. code-block:: text

   plan: u_core_reset_sync is u_ahb_regs.u_core_reset_sync.stage\[1\]$_DFF_P_, QN drives _011343_
   plan: u_core_pin_sync is u_ahb_regs.u_core_pin_sync.stage\[1\]$_DFF_P_, QN drives _011473_
   plan: 3 functional users move, 1 scan loads stay: {{u_ahb_regs.cfg_request$_SDFFE_PP0P_} SI}
   plan: spare_r00_c01_ao22 at (46.41, 16.88) um; state flop 13.9 um, pin flop 12.0 um, users' centre 15.0 um away
   revision: 5 to 6, bits 0 1
   eco: 14 pin connections changed, 12 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Both synchronizers drive from QN, so the AND of their nets, an AO22 with
its B inputs left on the island's tie-low, carries the complement of the
new state to the users of the old net, and the scan chain keeps the
flop's own output. No cell was added, removed, resized or moved.

.. table:: Routed timing of the layout (SS and FF, sign-off budgets)

   ============ ========= =========
   Figure       Base      Final
   ============ ========= =========
   SS setup     -0.0 ps   -0.0 ps
   SS hold      +33.0 ps  +32.8 ps
   FF setup     +95.2 ps  +95.2 ps
   FF hold      +6.4 ps   +6.4 ps
   ============ ========= =========

SS setup is 0.0 ps at the lockup latches, which borrow, as in release
1.5. The worst path through the spare has +47.1 ps of setup at SS
(``u_core_pin_sync`` to ``ahb_hrdata[9]``) and +113.3 ps of hold at FF.

Checks of the change, in the release clone (the base netlist in place of
the final one was tried on the development build):

.. code-block:: text

   make top-equiv   RTL at level 6 = its own synthesis: EQUIVALENT (exit 0)
                    that synthesis = final netlist: EQUIVALENT (exit 0), mode settled
                    the same with the base netlist in place of the final one: NOT-EQUIVALENT (tdo, ahb_hrdata)
   make eco-base-compare   15 base layers equal by XOR; 275,900 instances, masters changed 0, moved 0
   make gate-status        powerup_bus on the final netlists at level 6: BENCH PASS
   make gate-status-base   the same on the base at level 5: BENCH FAIL, status_in_reset (as it must)
   make gate               scan flush 60 and 15 chains, BIST with the IDCODE of revision 6: PASS
   make top-trial-eco      irq by spare_r00_c01_inv_1 on the final layout, revision 6 to 7,
                           7 pin connections; base comparison passed

3 Bump feed points
==================

Release 1.5 described one 50 um grid of 84 bumps, but the committed
``[power.sources]`` of the top's configuration still held the two grids of
release 1.4: its 432 VDD points lay under the 72 old VDD pads and its 396
VSS points under the 66 old VSS pads, none under a pad of the one grid.
Only a separate target ran ``scripts/bump_sources.py``, which rewrote the
configuration in place, so the figures of release 1.5 came from a
configuration that was never committed. The script now writes the points
from the final DEF into ``build/top/final/bump_sources.toml`` at every top
build, and the configuration includes that part; runs that judge no power
(early, bench) include an empty part by name. The release run fed 252 VDD
and 378 VSS points, the one grid's.

.. table:: Static drop at the workload, SS, from the release run

   ======================= ========================= ==================================
   Level                   Release 1.6               Release 1.5 as recorded
   ======================= ========================= ==================================
   lane                    0.258% VDD, 0.253% VSS    0.258%, 0.253%
   top with its lanes      0.966% VDD, 1.043% VSS    0.83%, 1.03% (not from its commit)
   both levels summed      1.18% VDD, 1.25% VSS      1.05%, 1.24%
   ======================= ========================= ==================================

The top's figures are at 323.45 mW with 252 VDD and 378 VSS feed points,
each within its share (0.4% lane, 2.0% top, 2.4% summed; at 1.25 times
the workload the sums are 1.47% and 1.56% against 3.0%). The grid needed
no change. The figures recorded for release 1.5 cannot be reproduced from
its commit, whose configuration fed the old grids; they stand in its
record as written.

4 Sign-off
==========

The run took a clean clone with an empty build folder. ``make lane`` ran at
commit 6bd9562 and ``make top`` at cde8fef, and the clone was brought to
e67a9bc before the top's sign-off by commits that change only a gate-level
make target and the specification. The final DEFs of both levels, the
base DEF, the bump part and the level-6 synthesis are byte for byte those
of the development build. Steps, with ``--release``:

.. code-block:: text

   make signoff-lane SIGNOFF_FLAGS=--release SIGNOFF_J=10                 SIGNOFF PASS at the first run
   make signoff-top -o signoff-lane SIGNOFF_FLAGS=--release SIGNOFF_J=14  SIGNOFF PASS at the first run

.. code-block:: text

   SIGNOFF PASS bex_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=67029 power_mw=72.058 period_ns=0.667 setup_slack_ns=0.001526
            hold_slack_ns=0.005021 ir_drop_pct=0.25778
   mutants all 90 % (at least 85), 27 of 30; control 100 %, 20 of 20
   SIGNOFF PASS bex_top: 32 passed; not applicable: antenna, rebuilt
   figures: synth_cells=43539 power_mw=323.45 period_ns=0.667 setup_slack_ns=0
            hold_slack_ns=0.009158 clock_slew_ps=23.879 ir_drop_pct=1.0425
   frozen 6 of 6 items, 0 changes; equiv and rtl 6 of 6 each
   mutants all 96.7 %, 29 of 30; control 100 %, 20 of 20

The top's synthesized cells are now those of the RTL's own synthesis at
level 6 (43,539, one build), which sign-off compares with the final
layout; the base's best of four builds had 42,971. The record rows of the
top's synthesized cells and wire length were set to the figures of this
run after it (``runs/signoff.csv``), both within 2% of the rows that it
passed against.

Mutants. Lane survivor 2 of release 1.5 is now caught by the ``orient``
run's first-slice check (``test=orient, macro_fault=one, seed=19``), so
the lane stands at 27 of 30. Lane survivors 1, 6 and 11 and top survivor
7 are those of release 1.5, argued in its record. Coverage is as in
release 1.5: lane 100% of lines and branches, top 99.85% and 99.69%.

5 Project scripts
=================

Run in the clone on the same layouts:

.. code-block:: text

   whole block: 368247 cells, SLVT 67010 (18.20%), limit 25%
   whole block: hold buffers 793.8 um2 of 54649.0 um2 (1.45%), limit under 7%
   LISTED MISS start utilization 63.5% is not 63%, listed at 63.5%
   final 69.6%: cells 11306.0 um2, taps 173.1 um2, macros 9490.9 um2, limit 75%
   widest channel 10.92 um (limit 12 um)
   sum of the levels, VDD 1.1778% at the workload's power (limit 2.40%), 1.4723% at 1.25 times (limit 3.0%)
   sum of the levels, VSS 1.2491% at the workload's power (limit 2.40%), 1.5614% at 1.25 times (limit 3.0%)
   XCHECK PASS (top, lane); the bad input fails with 51472 unknown samples
   flat timing: PASS (setup 0.0 ps at SS, latches; hold +21.3 ps at SS, +5.8 ps at FF); its bad inputs FAIL
   CGATE PASS: 118 clock pins of 70 macros over 4016 cycles, 0 mismatches (RTL, final netlists)
   CGATE STUCK CHECK PASS: the report fails at the 4 stuck gates' pins alone, 12120 edges without an access
   scan flush: 60 chains, 2420 shift cycles, 60 chains pass; 15 lane chains pass; BIST PASS
   gate-status: BENCH PASS; gate-status-base: BENCH FAIL, as it must
   lane-equiv, top-equiv: EQUIVALENT (exit 0)

``make gate`` first stopped in the clone on a stamp file of the lane that
two make runs side by side wrote at once (``rm: cannot remove
build/lane/stamps/floorplan.new``); run again alone, it passed.

6 Hand-off views
================

``make handoff`` built the 29 views of both levels from the clone's final
databases, and ``make handoff-check`` passed: the top's 1,006 ports agree
across the views and modes, its 782 north pins are in order, the top's
abstract carries 42 VDD and 42 VSS bumps, and every file's size and
SHA-256 match ``manifest.tsv`` (SHA-256 of the manifest 9f81da07873bb3ac...).

7 Open and not run
==================

- The lane starts at 63.5% of its core against the 63% of the
  requirements, listed in ``signoff/pending`` as in release 1.5.
- The polling half of ``status_in_reset`` fails only on a hand-applied
  change of the core register, not on release 1.5, as said in section 1;
  its fault cap of four can hide a polled fault behind clock-stopped ones.
- Survivors lane 1, 6, 11 and top 7 stay; the top's lockup latches still
  borrow in func and bist at SS, within their windows.
- ``.ci/run`` passed on a second clean clone of commit ce19e47, with an
  empty build folder and HOME unset, in 53 minutes (20:46 to 21:39 on
  this machine, beside no other run).
