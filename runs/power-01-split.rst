..  ---------------------------------------------------------------------
..  power-01-split.rst        Release 1.2 power by class, duty and hold
..  ---------------------------------------------------------------------

=======================================================
Power run 01: where release 1.2 spends its power
=======================================================

Release 1.2 is signed off at 156.2 mW a lane and 663.7 mW for the top with
its four lanes (39.0 mW its own). This run splits that power by class,
measures each macro's access duty and each unit's share of flop clock
edges at which D equals Q, and bounds what each kind of clock gating can
save. Nothing was built for it: ``scripts/power_split.py`` reads sign-off's
power folders of the release layouts, ``power/instances.tsv`` and the
macros' Liberty copies, with the workload activity that the power was
computed with (``activity/activity.tcl``, the whole ``+test=workload`` run
on the final netlist, SS corner, func mode).

The lane is that of release 1.2, which is the lane of 1.1 byte for byte
(run release-1.2), read from its sign-off power run. The top is the base
of release 1.2 (the final layout of 1.1, byte for byte), read from its
sign-off power run. The top's final layout of 1.2 adds nine spare cells
in use to it (two flops, seven gates), and release-1.2 gives the same
663.7 mW for it.

.. code-block:: text

   python3 scripts/power_split.py --run <lane power run> --limits signoff/bex_lane.limits.toml
   python3 scripts/power_split.py --run <top power run> --limits signoff/bex_top.limits.toml

1 Power by class
================

A macro's clock pins are charged 1.345 pJ at each edge by the kit's
views, on every cycle, whatever its enables are. The clock-pin share
below is that energy times the pin's edges in the workload; the rest of
the macro's Liberty power is under its other pins. The fixed figures are
the requirements' per-macro figures that sign-off adds.

.. table:: Lane power by class (mW)

   ============================================ ====== =====
   Class                                        mW     %
   ============================================ ====== =====
   other logic                                  4.42   2.8
   flops                                        16.52  10.6
   clock buffers                                8.74   5.6
   lockup latches                               0.02   0.0
   fakeram_256x128 clock pins                   18.84  12.1
   fakeram_256x128 other pins                   0.75   0.5
   clock gates                                  0.05   0.0
   fakeregfile_32x46 clock pins                 30.14  19.3
   fakeregfile_32x46 other pins                 0.60   0.4
   fakeregfile_64x64 clock pins                 30.14  19.3
   fakeregfile_64x64 other pins                 0.58   0.4
   fakeregfile_128x64 clock pins                30.14  19.3
   fakeregfile_128x64 other pins                0.56   0.4
   fakeram_256x128 fixed figure (5 x 1.5 mW)    7.50   4.8
   fakeregfile_128x64 fixed figure (4 x 0.6 mW) 2.40   1.5
   fakeregfile_32x46 fixed figure (4 x 0.6 mW)  2.40   1.5
   fakeregfile_64x64 fixed figure (4 x 0.6 mW)  2.40   1.5
   total                                        156.18 100.0
   ============================================ ====== =====

.. table:: Top power by class, its own part (mW; each lane adds its own run's power)

   ========================================== ===== =====
   Class                                      mW    %
   ========================================== ===== =====
   other logic                                5.33  13.7
   flops                                      15.32 39.3
   clock buffers                              7.44  19.1
   lockup latches                             0.11  0.3
   fakeram7_256x256 clock pins                7.53  19.3
   fakeram7_256x256 other pins                0.28  0.7
   block bex_lane                             0.00  0.0
   fakeram7_256x256 fixed figure (2 x 1.5 mW) 3.00  7.7
   total                                      39.01 100.0
   ========================================== ===== =====

In the lane the macros' clock pins take 109.3 mW of 156.2 mW (70%), the
flops 16.5 mW and the clock tree 8.7 mW. The heap's 48 clock gates take
0.05 mW. In the top's own part the flops (15.3 mW) and its tree (7.4 mW)
lead, and the two input buffer banks' clocks take 7.5 mW.

2 Macro access duty
===================

The duty is the static probability of the macro's enable pin over the
workload: ``ren_in`` and ``wen_in`` of a register file, ``ce_in`` (and,
for information, ``we_in``) of a single-port memory. Every enable comes
from registers, so this is the share of cycles with an access. The last
column is the clock power that gating the clock pin on its enable saves
at most.

.. table:: Access duty of each macro over the workload

   ===== ==================================== ================== ========== =========== ======== =============
   Level Macro                                Type               Read or ce Write or we Clock mW Most saved mW
   ===== ==================================== ================== ========== =========== ======== =============
   lane  u_def_cache                          fakeram_256x128    0.339 (ce) 0.028 (we)  3.77     2.49
   lane  g_heap[0].g_macro_level[6].g_side[0] fakeregfile_32x46  0.321      0.249       7.53     5.39
   lane  g_heap[0].g_macro_level[6].g_side[1] fakeregfile_32x46  0.321      0.184       7.53     5.63
   lane  g_heap[0].g_macro_level[7].g_side[0] fakeregfile_64x64  0.257      0.248       7.53     5.63
   lane  g_heap[0].g_macro_level[7].g_side[1] fakeregfile_64x64  0.257      0.121       7.53     6.11
   lane  g_heap[0].g_macro_level[8].g_side[0] fakeregfile_128x64 0.192      0.248       7.53     5.88
   lane  g_heap[0].g_macro_level[8].g_side[1] fakeregfile_128x64 0.192      0.056       7.53     6.60
   lane  g_heap[0].g_payload[0]               fakeram_256x128    0.383 (ce) 0.192 (we)  3.77     2.32
   lane  g_heap[0].g_payload[1]               fakeram_256x128    0.000 (ce) 0.000 (we)  3.77     3.77
   lane  g_heap[1].g_macro_level[6].g_side[0] fakeregfile_32x46  0.314      0.245       7.53     5.43
   lane  g_heap[1].g_macro_level[6].g_side[1] fakeregfile_32x46  0.314      0.181       7.53     5.67
   lane  g_heap[1].g_macro_level[7].g_side[0] fakeregfile_64x64  0.250      0.245       7.53     5.67
   lane  g_heap[1].g_macro_level[7].g_side[1] fakeregfile_64x64  0.250      0.117       7.53     6.15
   lane  g_heap[1].g_macro_level[8].g_side[0] fakeregfile_128x64 0.188      0.244       7.53     5.90
   lane  g_heap[1].g_macro_level[8].g_side[1] fakeregfile_128x64 0.188      0.056       7.53     6.61
   lane  g_heap[1].g_payload[0]               fakeram_256x128    0.376 (ce) 0.188 (we)  3.77     2.35
   lane  g_heap[1].g_payload[1]               fakeram_256x128    0.000 (ce) 0.000 (we)  3.77     3.77
   top   u_in_buffer.u_bank_even              fakeram7_256x256   0.108 (ce) 0.054 (we)  3.77     3.36
   top   u_in_buffer.u_bank_odd               fakeram7_256x256   0.107 (ce) 0.054 (we)  3.77     3.36
   ===== ==================================== ================== ========== =========== ======== =============

A heap level's register files are read on 19 to 32% of cycles and
written on 6 to 25%. The right side of level 8 is written on 5.6%: the
workload's bands fill a heap to about 300 entries, so few inserts reach
its right half, and the upper payload memory of each heap is never used.
The definition cache is accessed on 34% of cycles and the input buffer's
banks on 11%.

Gating each macro clock on its access saves at most 85.4 mW of the lane's
156.2 mW (54.7%) and 6.7 mW of the top's own 39.0 mW. With the lanes the
top would save at most 4 x 85.4 + 6.7 = 348.3 mW of 663.7 mW (52%).

3 Flop clock edges with D equal to Q
====================================

A flop's output toggles only at a clock edge where D differs from Q, so
one less its output toggles over its clock's rising edges is the share of
edges at which D equals Q. The last column is the flops' internal power
on those edges, the most that register gating could save before paying
for its gates and enables.

.. table:: Lane flops by unit

   ========================== ===== ============= ======= =========== =============
   Unit                       Flops Edges a cycle D = Q % Internal mW Most saved mW
   ========================== ===== ============= ======= =========== =============
   u_sorter heap flop levels  6142  0.497         96.3    4.05        3.88
   u_sorter heap other        1692  1.000         95.1    2.44        2.31
   u_stepper                  1360  1.000         98.8    1.78        1.76
   u_strip_cut                1192  1.000         91.4    1.68        1.53
   u_sorter heap macro levels 1164  1.000         99.1    1.59        1.57
   u_def_cache                795   1.000         97.1    1.06        1.03
   u_orient                   624   1.000         91.3    0.87        0.79
   u_sorter                   435   1.000         93.4    0.62        0.57
   u_xin_port                 268   1.000         95.1    0.37        0.35
   u_ref_port                 282   1.000         98.7    0.37        0.36
   u_trap_port                260   1.000         94.4    0.36        0.34
   u_xout_port                268   1.000         95.1    0.36        0.34
   u_turned_buffer            262   1.000         95.0    0.36        0.34
   (top of level)             214   0.355         100.0   0.11        0.11
   ========================== ===== ============= ======= =========== =============

.. table:: Top flops by unit, its own part

   ================ ===== ============= ======= =========== =============
   Unit             Flops Edges a cycle D = Q % Internal mW Most saved mW
   ================ ===== ============= ======= =========== =============
   u_crossbar       4328  1.000         94.8    5.88        5.54
   u_dealer         3034  1.000         98.7    3.94        3.89
   u_in_buffer      1447  1.000         99.1    1.92        1.90
   u_out_stage      1040  1.000         94.5    1.43        1.34
   g_ref[0]         282   1.000         98.7    0.37        0.36
   g_ref[1]         282   1.000         98.9    0.36        0.36
   g_ref[2]         282   1.000         98.7    0.36        0.36
   g_ref[3]         282   1.000         98.9    0.36        0.36
   u_status_snap    131   1.000         99.7    0.18        0.18
   u_ahb_regs       152   0.571         99.5    0.12        0.12
   (top of level)   246   0.285         100.0   0.09        0.09
   u_mbist_ctrl     39    1.000         100.0   0.05        0.05
   u_core_reset     2     1.000         100.0   0.00        0.00
   u_bist_mode_sync 2     1.000         100.0   0.00        0.00
   u_fabric_reset   2     0.571         99.9    0.00        0.00
   u_tap            89    0.000         100.0   0.00        0.00
   ================ ===== ============= ======= =========== =============

D equals Q on 91 to 99% of edges in every unit, so register gating could
save at most 15.3 mW in a lane and 14.6 mW in the top's own part, which
is 18% of the memory gating's bound. What a gate saves is set by its
bank's load duty, not by D = Q, so only banks with a load enable that is
low on most cycles pay.

4 Plan
======

The plan is written into the specification, section 10.1.

* Every macro clock is gated on the macro's own enable inside its wrapper,
  through the clock-gate wrapper: two gates for a register file (read and
  write clocks), one for a single-port memory, 29 a lane and 2 in the top.
  The BIST drive is merged into the enables, and ``scan_en`` holds the
  gates open in shift. Each gate replaces the macro's own leaf buffer in
  the tree.
* Register gating where a bank of at least 16 registers has its own load
  enable: the stepper's reference word queue (8 entries of 140 bits,
  1,360 flops in the unit, 98.8% D = Q), the definition cache's queue
  (3 entries of 193 bits) and its in-flight side fields (66 bits). A gate
  costs about 2.5 uW (the heap's gates in the table above) and an idle
  ``SDFHx1`` 1.34 uW of clock power, so 16 registers at a load duty of
  one half save about three times the gate's cost.
* Not gated in this release: the lanes' skid buffers, whose load enables
  come from the ready inputs of other partitions through the ports'
  budgets; the heap's stage registers, whose enables lie on the one-cycle
  compare-and-replace path; and the strip cutter and orientation unit,
  whose registers load on most valid cycles. The lane's units left as
  they were bound 12.5 mW of its 15.3 mW, 3.9 mW of it in the heap's flop
  levels, which are gated already.
* The top's own registers are not gated in this release. Its own part is
  39.0 mW of 663.7 mW, and its register gating could save at most 14.6 mW
  (2.2% of the top with its lanes), most of it in the crossbar's skid
  buffers and the dealer.
