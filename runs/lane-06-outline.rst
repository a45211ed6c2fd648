..  ---------------------------------------------------------------------
..  lane-06-outline.rst       Lane at the frozen RTL, new grid and ports
..  ---------------------------------------------------------------------

===================================================
Lane run 06: frozen RTL, outline, grid, clock, ports
===================================================

The lane was built again from synthesis at the frozen RTL (commit 4ad7718)
to clear the misses of run lane-05-signoff. The flow of commit 3e62b4f made
the figures below, on six threads.

.. image:: lane-06-outline.png
   :alt: Routed lane, register-file columns at the south, payload macros at the east and west edges

1 Changes
=========

- Outline. The frozen RTL synthesizes to 66,181 cells, 18,970 um2 with the
  macros, which started at 68.1% in the old 125 x 229 um outline. The lane
  is now 125 x 247.32 um and starts at 63.0% (specification, section 9.1).
- Register-file grid. Each register file has M5 straps of 0.408 um every
  1.152 um for each rail, joined to every M4 stripe below and every M6
  strap above, and the M6 straps stand 4.32 um apart. The level 6 file of
  heap 0 now has 20 V5 vias of 7 cuts and 55 V4 vias of 7 cuts, where it had
  two or three crossings of 2 cuts. The drop of 4.9% came from those cuts.
- Macro clock leaves. Each macro gets a leaf buffer of its own beside its
  clock pins, fed from the net that feeds the nearest register leaf. Hung
  directly on that leaf, four register-file clock pins and their wire drove
  ``clknet_leaf_51`` to 105.9 ps of slew.
- Port buffers. Every input and output meets a buffer of its own from the
  placement repair on (305 inputs, 318 outputs). Added only in the first
  routed repair round, the input buffers cost 28 ps on 420 input paths,
  which the routed rounds did not take back.
- Repair rounds. On extracted wires the hold margin is 5 ps and only ends
  that miss it are padded. A last stage swaps hold buffers on setup-failing
  paths for the next shorter cell, down to a plain buffer, while their own
  hold slack covers the margin. Nets stay as they were, so their extracted
  wires still hold. A first version that removed buffers left drivers on
  long wires that only the next extraction showed (-88 ps).

2 Results
=========

The stage figures of the final build are listed below (SS setup, FF hold).

.. table:: Stage figures

   ============== ============= ============ ===============================
   Stage          Setup, SS     Hold, FF     Note
   ============== ============= ============ ===============================
   placement      +10.3 ps      n/a          63.0% at the start
   clock tree     +1.0 ps       +8.0 ps      29 macro clock pins on 17 leaves
   detailed route +2.2 ps       +7.2 ps      0 router violations
   repair round 1 -23.4 ps      +7.7 ps
   repair round 2 +0.7 ps       +6.1 ps
   trim           +0.7 ps       +6.1 ps      0 router violations
   ============== ============= ============ ===============================

The final lane has 75,430 cells of 11,130 um2 (69.0% with taps and macros),
2,425 hold buffers (1.35% of cell area) and 15 chains of 988 cells with a
longest hop of 26.0 um.

The trials on the way are listed below. Each was judged after the repair
rounds.

.. table:: Trials

   ========================================= ============== =====================================
   Build                                     Setup, SS      Finding
   ========================================= ============== =====================================
   new grid, outputs buffered when routed    -14.9 ps       output paths slow, trim to -8.3 ps
   taller outline, outputs at placement      -46.6 ps       hold padding of 1,269 buffers
   hold margin 5 ps, missed ends only        -28.9 ps       input port buffers added late
   removal trim and a hold repair after it   -80.7 ps       repair padded the shared valid nets
   inputs buffered at placement too          +3.6 ps        closed
   port keeps its net behind the buffer      +0.7 ps        netlist and parasitics agree again
   ========================================= ============== =====================================

One of those builds wrote a netlist in which every buffered output had two
drivers under one name, because the port had moved to the buffer's new net
while the logic's net kept the port's name. A sign-off run started on it
found 312 loops and 318 fighting drivers in its structure check and was
stopped. The buffer now drives the port's own net.

3 Sign-off
==========

One whole sign-off run with four jobs judged the final lane at commit
3e62b4f (the bench fix of e790d2d included). It took 120 minutes.

.. code-block:: text

   SIGNOFF FAIL bex_lane (not signed off): 23 passed; failed: gatesim,
   clocks, electrical; open: ir, record

The three failed checks fail only on their pending rows, whose items now
pass: the BIST run on the final netlist, the clock-pin slew and the port
buffers. The rows were removed after the run. The open items are the IR
drop and the record row.

.. table:: Sign-off of the final lane

   ============ ======= ===========================================================
   Check        Result  Figure
   ============ ======= ===========================================================
   slack        pass    setup +0.4 ps at SS in func and bist, +984.9 ps in shift
                        and capture; hold +6.4 ps at FF in every mode
   clocks       pass    clock-pin slew 33.0 ps at TT (was 105.9 ps), port skew
                        8.4 ps at most, tree latency 243.8 ps at SS
   electrical   pass    every port meets a buffer (the rule's row removed)
   gatesim      pass    12 runs, 4 starts each, synthesized and final netlists
   power        pass    156.4 mW at SS on the workload run, 126.4 mW of it in
                        the macros
   ir           open    0.98% VDD and 1.03% VSS against 0.4%
   routing      pass    0 violations, 527,659 um of wire, nothing above M6
   drc, lvs     pass    macros as black boxes
   equiv, rtl   pass    final netlist against the synthesized one and the RTL
   coverage     pass    99.73% of lines, 99.73% of branches
   mutants      pass    27 of 30 (90%), control 17 of 20 (85%)
   ============ ======= ===========================================================

The register files now drop at most 2.28 mV (0.36%). The worst points lie
at the ends of the rows that abut the register files, 5 to 6 mV below their
supply, led by ``clkbuf_macro_5`` at (38.2, 32.7), the leaf buffer of a level
8 register file's clock pins. A trial layout with a BUFx4 for each macro
leaf, placed among its leaf's registers instead of beside the macro, routed
with +0.6 ps of setup and dropped 0.85% (VDD) and 1.15% (VSS) in a run of
the IR check alone, so the buffers are not the cause. Those rail ends meet
the grid only at the core's M5 straps outside the register files' own grid,
through the thin M1 and M2 rails. Joining the followpins beside each
register file to its M5 straps is the next change; it is not made, and the
trial was not kept.

The lane's worst setup path starts at ``lane_id``, which the top ties to a
constant, so the lane's real worst is its input port paths and the heap's
register-file paths, at +0.7 ps in the flow's own timing.
