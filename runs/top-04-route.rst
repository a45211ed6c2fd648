..  ---------------------------------------------------------------------
..  top-04-route.rst          Global and detailed route of the top
..  ---------------------------------------------------------------------

=====================================
Top run 04: routing and lane views
=====================================

The top was routed on M2 to M7, with M8 and M9 left to the supply grid,
in one session from the clock tree database: global route, repair on the
routed parasitics at the slow and fast corners, a fresh global route of
the repaired netlist, detailed route and fill. Runs were made on the
RTL of commit 0e6e300 with the working tree's scripts.

The first detailed route stopped at once with DRT-0073: 3,566 pins of the
lanes and of the input buffer macros had no access point. The lanes had
been placed exactly at x = 50 + 135i um, and neither 50 nor 135 is a
whole number of M5 tracks (0.048 um), so every lane pin fell between
tracks. The floorplan now lets the placer move each macro onto the
nearest place that puts its pins on tracks: the lanes moved by 16 to
40 nm, and the channels are 9.98 to 10.02 um. The same run also showed a
global route that overflowed after repair (27 edges with a 25% layer
adjustment, then 1,215 after an incremental reroute). The layer
adjustment is now 5 to 10%, and the repaired netlist is routed afresh.
The fill first stopped with DPL-0050, for want of fill cells of the low
and super-low threshold flavours, and now takes all three.

The lane views in the first complete route were those of the placed
lane, with no clock tree inside: the lane's clock pin carried 4.66 pF
and no insertion delay. The lane back end then reached its routed stage,
and the top took views of it, made by the lane's own view script from a
copy of that database: 2.5 fF on the clock pin and 269 ps of insertion
at the slow corner. The trunk then balanced the lanes with the
registers, lanes' pins at 228 to 243 ps and all branches within 494 to
517 ps.

.. table:: Routed top, flow mode

   ============================== ================ ================
   Figure                         Placed views     Routed views
   ============================== ================ ================
   global route overflow          0                1 edge
   SS setup WNS at global route   -10.0 ps         -83.5 ps
   SS setup TNS at global route   -10.0 ps         -2,608 ps
   SS hold WNS at global route    +22.3 ps         +27.1 ps
   FF hold WNS at global route    +9.1 ps          +8.9 ps
   router violations              0                0
   antenna violations             0                0
   wire length                    729,662 um       742,467 um
   vias                           664,213          666,019
   cells, fill and taps aside     64,791           64,202
   cell area                      9,173 um2        9,151 um2
   hold buffers                   1,732 (1.65%)    2,133 (1.94%)
   SLVT share of cells            7.8%             10.3%
   ============================== ================ ================

The setup misses with the routed views are all chain inputs of the lanes.
The worst in sign-off's functional mode at the slow corner (run 05) reads::

   0.3570  clock clk_core (fall edge)
   0.8648  scan_lockup_48_in/CLK (DLLx1_ASAP7_75t_R)
   0.9381  scan_lockup_48_in/Q
   0.9604  u_lane3/scan_in[3] (bex_lane)
   0.9007  data required time
  -0.0597  slack (VIOLATED)

The latch opens on the falling edge and the lane's view asks for the data
about half a period after the rising edge, so the crossing cannot meet
the core period however short the wire (run 05 takes it up).

Not checked here: the GDS (the merge ran on the first route only, as a
test), and the lane's own sign-off on the database that the views came
from.
