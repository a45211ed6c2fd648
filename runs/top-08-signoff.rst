..  ---------------------------------------------------------------------
..  top-08-signoff.rst        Whole sign-off of the routed top
..  ---------------------------------------------------------------------

=========================================
Top run 08: layout and whole sign-off
=========================================

The top was built again at the frozen RTL (commit 4ad7718) against the
views of the final lane of run lane-06-outline, with the die of 585 x
319.32 um, and judged by one whole sign-off run with four jobs. The flow of
commit f69ee00 made the layout; the sign-off ran at commit 4a3050e.

.. image:: top-08-signoff-small.png
   :alt: Routed top, input buffer macros in the west column, four lanes, north band with the crossbar

1 Layout
========

The top synthesized to 43,265 cells. Its 60 chains hold 1,168 to 1,187
cells (1.6%) with 129 lockup latches and a longest hop of 39.3 um, after two
fixes to the chain plan (commits 3817876 and f2b0efe): a tail group keeps
the path's order, and only channel registers near the north band join its
sweep. Before them the taller lanes had left hops of 74, 71 and 111 um.
The route has no router violation. From extracted wires the routed top
reads setup 0.0 ps at SS (lockup latches) and hold +9.1 ps at FF.

2 Sign-off
==========

The run started at 02:33. When this record was written, after 2 hours
and 23 minutes, every check but ``drc`` had ended, with the results below;
``drc`` was still judging its windows, and the run's verdict, ``levels``
and ``record`` wait for it.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1659 s
   FAIL  crossings    12 of 14 items passed, 2010 s
   PASS  electrical   25 of 25 items passed, 2266 s
   PASS  slack        84 of 84 items passed, 2275 s
   FAIL  rtl          4 of 6 items passed, 2791 s
   FAIL  ir           0 of 2 items passed, 3099 s
   FAIL  gatesim      23 of 24 items passed, 4580 s
   PASS  clocks       44 of 44 items passed, 6555 s
   PASS  sdc          40 of 40 items passed, 6559 s
   PASS  mutants      2 of 2 items passed, 8080 s

.. table:: Sign-off of the routed top

   ============ ======= ===========================================================
   Check        Result  Figure
   ============ ======= ===========================================================
   lock, design pass    the lock matches; 14 design items
   size         pass    43,265 cells, 40,000 planned, 60,000 allowed
   structure    pass    129 lockup latches listed
   placement    pass    every cell legal, taps within the kit's distance
   grid         pass    M1 to M9, fed at 432 VDD and 396 VSS points under the bumps
   slack        pass    setup 0.0 ps at SS in every mode (lockup latches), hold
                        +8.5 ps at FF and +24.5 ps at SS in every mode
   electrical   pass    25 of 25
   power        pass    665 mW at SS on the workload run, each lane at 156.4 mW
   coverage     pass    at the top's level
   bench        pass    12 runs
   routing      pass    0 violations, nothing above M7
   lvs          pass    lanes and macros as black boxes
   macros       pass    11 of 11
   equiv        fail    60 lane chain inputs differ (configuration, below)
   rtl          fail    the same 60 pins and 85 registers behind them
   crossings    fail    2 of 14: chain ends in capture mode (configuration)
   ir           fail    5.42% VDD, 5.46% VSS against 2.0%
   gatesim      fail    ``+test=tap_bist`` on the final netlist, 83 errors
   clocks       pass    44 of 44
   sdc, constr. pass    40 of 40 and 33 of 33, exceptions 3 of 3
   mutants      pass    26 of 30 (one by a hang), control 18 of 20
   drc          running when this record was written
   ============ ======= ===========================================================

Three misses come from the configuration, and each was cleared in a run of
its own on the same layout with the configuration of commit b52ce73
(``--only equiv,rtl,crossings``):

- ``equiv`` and ``rtl``: the 60 lane chain inputs (``u_lane*/scan_in*``)
  differ from the synthesized netlist and the RTL, because stitching rewires
  each from its port to a lockup latch, and ``[[inserted]]`` named only the
  top's ports. The 85 undecided registers of ``rtl`` rest on the same points.
  A lane reads its chain inputs only with ``scan_en`` high, so the pins are
  now held at 0 in both designs, as the top's own equivalence job ties them.
  Both checks then pass 6 of 6 (128 s and 158 s).
- ``crossings``: the fabric registers at the ends of chains changed with
  the new stitch. ``u_ahb_regs.cfg_request`` now ends chain 2, and the
  synchroniser entry took its way to ``scan_out[2]`` and failed it; the
  capture-mode entry named ``u_ahb_regs.irq``, which ends no chain now. The
  entry now names the registers that end chains and stands ahead of the
  synchronisers, and the check passes 14 of 14.

The BIST run on the final netlist fails on a rule of the bench, not of the
design: the bench holds that every ``scan_out`` changes only while
``clk_core`` is low. That is so at RTL, where every chain ends in a lane's
lockup latch, but the stitched top ends its chains in its own tail
registers, which change after the rising edge, and the interface
specification gives no such rule. The bench is to judge that edge at RTL
alone; the change is not made, and the item stands in the pending list.

The top's drop is 5.42% (VDD) and 5.46% (VSS) against its 2.0%, worst at
the lanes' centres (``u_lane1`` at (247.5, 136.6)). Each lane counts with
the 156.4 mW of its own run, 126.4 mW of it the macros' Liberty power, so
the top feeds 665 mW, where the specification estimated 150 to 200 mW for
the whole block with the macros at their fixed figures. Design review R9
stays open with this figure. At the sign-off runs' own power the two
levels' drops add to 6.40% (VDD) and 6.49% (VSS) against 2.4%; the summed
check of ``doc/checks.rst``, which scales them to the workload's power,
reads the top's report, which the run writes at its end.
