..  ---------------------------------------------------------------------
..  lane-08-pins.rst          Lane M6 supply pins every 2.16 um
..  ---------------------------------------------------------------------

===========================================
Lane run 08: M6 supply pins every 2.16 um
===========================================

The top's VSS drop in run top-09-grid missed its 2.0% by 0.3 mV, and 3.5 of
its 12.9 mV lay between the middle of a lane's M6 pin and the top's M7
(section 1 of run top-10-pins). Sign-off takes a hardened lane's current in
at the middle of each of its M6 supply pins, so the lane now has an M6
strap pair every 2.16 um in place of every 4.32 um, which halves the
current that each pin and its V6 cuts carry. The width stays at 0.288 um,
the one width with a wide M5 via rule in the kit's technology file. The
flow of commit 120837d made the layout on six threads.

.. image:: lane-08-pins.png
   :alt: Routed lane with the register-file columns at the south and the payload macros at the east and west edges

1 Layout
========

The M6 straps now cover a third of the lane's M6 in place of a sixth.
The lane's M6 wiring is 10% of its wire length, and the route kept no
overflow and no router violation. The flow's own figures are listed below (SS setup, FF hold, from
the flow's extraction).

.. code-block:: text

   stage hold buffers trimmed
   SS setup wns 5.9 ps tns 0.0 ps, hold wns 25.2 ps tns 0.0 ps
   FF setup wns 96.5 ps tns 0.0 ps, hold wns 7.8 ps tns 0.0 ps
   cells 73586, cell area 11100.9 um2
   slvt 12493 cells, 17.0% of cells
   hold buffers 2139, 132.4 um2, 1.19% of cell area

2 Sign-off
==========

One whole run with eleven jobs (``signoff run signoff/bex_lane.toml
--record``, 31 minutes, on the lane of commit 120837d) gave the lines
below, and renewed the lane's record row.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1220 s
   PASS  ir           2 of 2 items passed, 1249 s
           drop/VDD pass 0.3354 % (at most 0.4), 2.11 mV at clkbuf_leaf_207_clk_core (22.41, 227.07)
           drop/VSS pass 0.36016 % (at most 0.4), 2.27 mV at clkbuf_0_clk_core (46.656, 1.08)
   PASS  mutants      2 of 2 items passed, 1439 s
   SIGNOFF PASS bex_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Lane figures before and after

   ======================== ================== ==================
   Figure                   lane-07-grid       lane-08-pins
   ======================== ================== ==================
   setup, SS                +15.7 ps           +13.2 ps
   hold, SS / TT / FF       +24.4 / +14.6 /    +25.0 / +14.5 /
                            +8.5 ps            +6.7 ps
   setup, FF                +96.1 ps           +114.2 ps
   drop, VDD / VSS          0.360% / 0.355%    0.335% / 0.360%
   power                    156.3 mW           156.4 mW
   cells, cell area         73,341, 11,068.5   73,586, 11,100.9
                            um2                um2
   wire length              520,968 um         523,677 um
   ======================== ================== ==================

The same whole run on the lane of lane-07-grid, rebuilt from a clean
checkout before the change, gave SIGNOFF PASS with 29 checks passed and the
record's figures unchanged, so the flow repeats exactly at six threads.
