..  ---------------------------------------------------------------------
..  power-02-gating.rst       Memory and register clock gating, attempt 1
..  ---------------------------------------------------------------------

=====================================================
Power run 02: memory and register clock gating
=====================================================

This is the first attempt at the power target of release 1.3, made as
run power-01-split planned it (specification, section 10.1). Every macro
clock is gated on the macro's own access inside its wrapper, and the
stepper's word queue and the definition cache's queue and in-flight fields
are clocked through gates on their load. Both levels were built anew from
the RTL at level 3 (revision 3) and signed off in the development build.
The attempt reached the target at both levels, so no second attempt was
made.

.. table:: Sign-off power on the workload

   ================== =========== ========== ========== ===========
   Level              Release 1.2 Target     This run   Change
   ================== =========== ========== ========== ===========
   ``bex_lane``       156.2 mW    124.9 mW   68.7 mW    -56.0%
   ``bex_top``, own   39.0 mW                32.3 mW    -17.3%
   ``bex_top``, all   663.7 mW    531.0 mW   307.2 mW   -53.7%
   ================== =========== ========== ========== ===========

The top counts each lane with the 68.73 mW of the lane's own run, as
sign-off says (``each bex_lane counts with the 68.73 mW of its own run``).

1 Power by class
================

The split is made by ``scripts/power_split.py`` from sign-off's power
folders, as in run power-01-split.

.. table:: Lane power by class (mW)

   ============================================ =========== ========= ========
   Class                                        Release 1.2 This run  Change
   ============================================ =========== ========= ========
   ``fakeregfile_32x46`` clock pins (4)         30.14       8.01      -22.13
   ``fakeregfile_64x64`` clock pins (4)         30.14       6.56      -23.58
   ``fakeregfile_128x64`` clock pins (4)        30.14       5.14      -25.00
   ``fakeram_256x128`` clock pins (5)           18.84       4.14      -14.70
   macros' other pins                           2.49        2.50      +0.01
   fixed per-macro figures                      14.70       14.70     0.00
   flops                                        16.52       15.01     -1.51
   clock buffers                                8.74        7.35      -1.39
   clock gates                                  0.05        0.25      +0.20
   lockup latches                               0.02        0.02      0.00
   other logic                                  4.42        5.07      +0.65
   total                                        156.18      68.73     -87.45
   ============================================ =========== ========= ========

.. table:: Top power by class, its own part (mW)

   ============================================ =========== ========= ========
   Class                                        Release 1.2 This run  Change
   ============================================ =========== ========= ========
   ``fakeram7_256x256`` clock pins (2)          7.53        0.81      -6.72
   macros' other pins                           0.28        0.28      0.00
   fixed per-macro figures                      3.00        3.00      0.00
   flops                                        15.32       15.34     +0.02
   clock buffers                                7.44        7.26      -0.18
   clock gates                                  0.00        0.01      +0.01
   lockup latches                               0.11        0.11      0.00
   other logic                                  5.33        5.45      +0.12
   total                                        39.01       32.27     -6.74
   ============================================ =========== ========= ========

The memory gates took 85.4 mW from a lane's macro clocks, the whole of
what run power-01-split gave as their bound, and 6.7 mW from the top's.
The register banks took 1.5 mW from the lane's flops and, with the
gated subtrees below their gates, 1.4 mW from its clock buffers. The lane's
other logic grew by 0.65 mW, mostly hold buffers (2,427 against 1,670 in
1.2) and cells moved to faster flavours by repair. A macro clock pin now
toggles on exactly its accesses: ``make cgate`` counts 102,619 accesses
and 102,619 edges over the workload on the RTL and on the final netlists,
on all 118 macro clock pins.

2 Changes
=========

Besides the RTL, the layout needed three changes, each found in this run.

* A memory gate of ``ICGx1``, as the RTL instantiates it, drove the
  macro's 25 fF clock pin in 193 ps at SS with a slew of 382 ps, and repair
  leaves clock nets alone; the macros' clocks came 200 ps late, and setup
  missed by 108 ps after the tree. The tree script now gives each memory
  gate ``ICGx8DC`` (41 ps, 34 ps slew, against 64 ps for ``ICGx4``) and
  feeds it from the net that feeds the nearest register leaf, or from the
  net one buffer above, whichever brings the macro's clock nearer to that
  leaf's registers. The 29 lane macros came within -29 to +7 ps of their
  leaves.
* The lane's routed repair rounds found 220 outputs driven by a hold
  buffer alone and 93 inputs whose buffer repair had removed on the way to
  routing. Buffering them again on routed wires left 2,891 router
  violations at the north edge's ports, and the inputs' new buffers cost
  65 ps of setup. A port's own hold buffer now counts as its buffer, and
  port buffers are kept from repair's buffer removal from placement on; the
  rounds then add none.
* The top's clock skew buffer on the dealer's ``queue_full`` (-2.6 ps
  after extraction) was refused, since its hold kept 16.9 ps against the
  20 ps asked for a ``BUFx2`` of RVT. It now takes the fastest flavour of
  ``BUFx2`` that meets setup while 8 ps of hold stay; SLVT served.

3 Clock gates and cells
=======================

.. table:: Clock gates added

   ================================ ====== ======================================
   Gates                            Lane   Top (own)
   ================================ ====== ======================================
   memory, ``ICGx8DC``              29     2
   register banks                   12     0
   heap flop levels (since 1.0)     12     0
   all                              53     2, and 4 x 53 in the lanes
   ================================ ====== ======================================

The memory gates' enables are the macros' own enable signals, which the
design had already, so they add no enable logic. The register banks'
enables are their load conditions, which synthesis had built as the
registers' enable multiplexers before.

.. table:: Cells (sign-off and ``make checks``)

   ============================= ============ ============
   Figure                        Release 1.2  This run
   ============================= ============ ============
   lane, synthesized             65,724       65,406
   lane, placed with spares      73,686       74,575
   lane, hold buffers            1,670        2,427
   lane, cell area               11,143.7 um2 11,383.7 um2
   top, synthesized (level)      43,129 (2)   43,406 (3)
   top, placed with spares       64,321       65,105
   SLVT share, whole block       16.57%       20.55%
   hold buffers, whole block     1.19%        1.48%
   ============================= ============ ============

4 Timing
========

Worst slack by endpoint kind from sign-off's endpoint rows
(``scripts/timing_split.py``), in ps. The lane's lockup latches have no
hold row, and the top's lockup latches at 0.0 borrow.

.. table:: Lane, sign-off (registers include macro pins)

   ======== ====== ===== ========== ======= =========== =======
   Mode     Corner Side  Registers  Latches Clock gates Outputs
   ======== ====== ===== ========== ======= =========== =======
   func     SS     setup 19.7       79.6    55.6        48.6
   func     SS     hold  24.4       none    159.2       102.4
   func     FF     setup 143.4      167.0   344.5       104.9
   func     FF     hold  5.5        none    73.3        55.4
   bist     SS     setup 19.7       79.6    55.6        48.6
   bist     FF     hold  5.5        none    73.3        55.4
   shift    SS     setup 1827.8     2094.1  4213.1      1002.6
   shift    FF     hold  5.5        none    73.3        55.4
   capture  SS     setup 1827.8     2094.1  4213.1      1002.6
   capture  FF     hold  5.5        none    73.3        55.4
   ======== ====== ===== ========== ======= =========== =======

.. table:: Top, sign-off (each lane by its timing view)

   ======== ====== ===== ========== ======= =========== =======
   Mode     Corner Side  Registers  Latches Clock gates Outputs
   ======== ====== ===== ========== ======= =========== =======
   func     SS     setup 8.7        0.0     72.6        80.1
   func     SS     hold  24.7       none    219.0       118.3
   func     FF     setup 179.9      45.0    371.1       208.5
   func     FF     hold  5.0        none    110.2       54.4
   bist     SS     setup 8.7        0.0     195.2       80.1
   bist     FF     hold  5.0        none    84.1        54.4
   shift    SS     setup 1583.9     0.0     4230.1      1243.9
   shift    FF     hold  5.0        none    110.2       54.4
   capture  SS     setup 1583.9     0.0     4230.1      1243.9
   capture  FF     hold  5.0        none    110.2       54.4
   ======== ====== ===== ========== ======= =========== =======

The top's registers keep +8.7 ps at SS (the dealer's ``queue_full`` path,
+9.8 ps by ``make top-setup-split``), against +21.8 ps in release 1.2. By
``make top-setup-split``, 34 of the 70 lockup latches that it reads borrow
in func and bist at SS, where none did in release 1.2; the latch at a
lane's scan input takes a crossbar register's output and borrows into the
scan path, which function never uses. Flat timing (``make flat-check``)
passes in every mode: setup 0.0 ps at SS (the latches), +52.1 ps at FF,
hold +24.7 ps at SS and +6.5 ps at FF.

.. table:: Static drop and clock slew (sign-off)

   ================================ ============ =============
   Figure                           Release 1.2  This run
   ================================ ============ =============
   lane drop, VDD / VSS             0.289/0.286% 0.255/0.262%
   top drop, VDD / VSS              1.526/1.656% 0.676/0.878%
   summed at the workload, VDD/VSS  0.84/0.90%   0.89/1.09%
   clock slew at TT, lane / top     26.2/23.9 ps 25.9/23.4 ps
   ================================ ============ =============

The summed drop (``make check-ir-sum``) counts each macro at the
requirements' fixed figure, as their drop rule does, and scales each
level's sign-off drop by that power over sign-off's. With the macros'
clock power gone from sign-off's figure, the two powers now lie close
(scale 0.90 for the lane and 0.97 for the top), so the sum rose a little
although both sign-off drops fell. Both rails stay under 2.4%.

5 What limits it
================

After this run the lane's macros' clock pins take 23.9 mW of its 68.7
mW, on the cycles with an access, and the fixed per-macro figures 14.7 mW,
which gating cannot reach. The flops (15.0 mW) and the clock tree (7.4 mW)
come next; the rest of the register gating bound of run power-01-split,
12.5 mW of flop power, lies in registers whose enables come from the
ports or the heap's one-cycle path.

6 Not done
==========

No second or third attempt was needed. The top's own registers and the
skid buffers were not gated (run power-01-split, section 4).
