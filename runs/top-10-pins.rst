..  ---------------------------------------------------------------------
..  top-10-pins.rst           Top drop with the lane's denser M6 pins
..  ---------------------------------------------------------------------

==============================================
Top run 10: drop with the lane's denser M6 pins
==============================================

Run top-09-grid passed every check but one, the static drop on VSS, at
2.047% (12.9 mV) against 2.0%. This run traces that miss, rejects a change
of the bump plan on the solved grid, and closes the miss with the lane's
M6 supply pins every 2.16 um (run lane-08-pins). The top was laid out by
the flow of commit 5d49ae6 against that lane, on four threads, and judged
by the drop and timing checks alone, each with its own output folder.

.. image:: top-10-pins-small.png
   :alt: Routed top, input buffer macros in the west column, four lanes under dense M7, north band with the crossbar

1 Where the VSS drop built up
=============================

The top of commit 65a0be8, built again from a clean checkout, gave
top-09-grid's drop again in the IR check alone. ``make ir-layers``
(``scripts/ir_layers.py``) rebuilt that run's drop and matched both rails
exactly (VDD 11.50 mV at the middle of lane 1, VSS
12.90 mV at the middle of lane 2). The path of largest current from each
worst point to a bump splits as below (mV).

.. table:: Drop by layer at the worst point before and after

   ============ ======= ======= ======= ======= ======= ======= ======= =======
   Run, rail    M6      V6      V7      M8      V8      M9      other   Total
   ============ ======= ======= ======= ======= ======= ======= ======= =======
   09, VDD              1.41    0.69    6.63    0.37    2.30    0.11    11.50
   09, VSS      2.60    0.92    0.45    7.97    0.14    0.81    0.01    12.90
   10, VDD              0.93    0.50    5.77    0.31    2.02    0.10    9.64
   10, VSS      1.63    0.56    0.35    6.99    0.13    0.77    0.00    10.45
   ============ ======= ======= ======= ======= ======= ======= ======= =======

The lane's pin middles lie 0.21 um from the edge of the nearest VSS strap
of the top's M7, and inside a VDD strap, so only VSS walked along the lane's
M6 pin. With 58 pins a rail, each pin took 4.3 mA of the lane's 248 mA at
its middle. M8, at the widest that its spacing rule allows, carries the
rest sideways to the bump columns.

2 Bump plan
===========

The M9 straps repeat every 50/9 um, so both bump grids can move by any
multiple of that pitch with every pad still over its own straps. The
solver fed the same grid and loads from the moved bumps, each feed point
placed and stretched onto the grid's nodes as sign-off places it
(``ir_layers.py --shift``). The four lanes stand 135 um apart, so they sit
at four different places between the bump columns, and no shift helps all
four.

.. table:: Worst drop with both bump grids moved in x (mV, top-09's grid)

   ============ ====== ====== ====== ====== ====== ====== ====== ======
   Shift (um)   -16.7  -11.1  -5.6   0      +5.6   +11.1  +16.7  +22.2
   ============ ====== ====== ====== ====== ====== ====== ====== ======
   VDD          11.85  11.17  11.65  11.50  11.28  11.68  11.92  11.34
   VSS          12.84  13.29  13.06  12.90  13.27  13.01  12.82  13.18
   ============ ====== ====== ====== ====== ====== ====== ====== ======

The best shift gains 0.08 mV on VSS and costs VDD 0.42 mV, so the bump
plan stays as it was.

3 Lane pins
===========

The lane's M6 pair every 2.16 um halves the current of each pin and of
its V6 cuts (run lane-08-pins). The top's M7 over the lanes is unchanged
and meets every new pin. The IR check alone
(``signoff run signoff/bex_top.toml --only power,ir``) then gave the lines
below, and the pending row of the VSS drop was removed.

.. code-block:: text

   PASS  power        4 of 4 items passed, 373 s
   drop/VDD pass 1.5295 % (at most 2), 9.64 mV at u_lane1 (247.518, 136.616)
   drop/VSS pass 1.6583 % (at most 2), 10.4 mV at u_lane2 (382.494, 136.2)
   figures: power_mw=664.91

.. table:: Static drop of the top at SS (0.63 V, 664.9 mW)

   ==================== ============ ============
   Run                  VDD          VSS
   ==================== ============ ============
   top-09-grid          1.826%       2.047%
   top-10-pins          1.530%       1.658%
   ==================== ============ ============

4 Layout
========

The lane's new views moved the top's synthesis to 42,979 cells. After
detailed routing the extracted wires left 31 setup misses at SS, the worst
-17.1 ps. Fifteen were ``in_data`` paths into the input buffer's registers,
each behind three or four hold buffers that earlier rounds had placed
against estimated wires, with 50 ps or more of hold left at FF. The routed
repair now swaps a hold buffer on a failing path for the next faster one
while the hold slack at its output still covers the 5 ps margin (58 were
swapped). The dealer's ``queue_full`` missed by 16.2 ps with its clock 91 ps
earlier than that of the register that starts the path, and it now gets a
clock skew buffer with 22 ps of hold, since the buffer adds about 12 ps at
FF. The routed top then read, from extracted wires:

.. code-block:: text

   route: extracted, SS setup -17.1 ps, FF hold -7.2 ps
   route: 58 hold buffers made faster, SS setup -16.2 ps, FF hold 9.2 ps
   route: u_dealer.queue_full$_SDFF_PP0_ clock delayed (setup -16.152099, out 83.960815, hold 22.22525)
   SS max worst slack -0.0 ps, total negative 0.0 ps
   SS min worst slack 23.9 ps, total negative 0.0 ps
   FF max worst slack 104.8 ps, total negative 0.0 ps
   FF min worst slack 8.9 ps, total negative 0.0 ps

with no router violation.
