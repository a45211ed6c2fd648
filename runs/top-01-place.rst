..  ---------------------------------------------------------------------
..  top-01-place.rst          First synthesis and placement of the top
..  ---------------------------------------------------------------------

==================================
Top run 01: first full-size layout
==================================

The top was synthesized with the four lanes as hardened blocks, timed by
the placed lane's Liberty views, and placed with 5% OCV and 3% setup
uncertainty at the slow corner, with ideal clocks. The RTL was that of
commit a6db268 and the scripts those of f7529da.

The top synthesized to 41,755 cells, of which 10,851 are registers,
against the plan's estimate of 20,000 and the 60,000 that the size check
allows. Most of the excess is the skid buffers at both ends of every lane
link. The lane views give 125 x 229 um, so the die grew from 291 to 301 um
in height, 585 x 301 um or 1.94 to 1.

.. table:: Placed top, slow corner, ideal clocks

   ======== ========= ========== ==================
   Mode     WNS (ps)  TNS (ps)   Failing endpoints
   ======== ========= ========== ==================
   func     -137.0    -1,917     43
   bist     -84.5     -1,335     37
   shift    -295.5    -16,870    60
   capture  -295.5    -16,870    60
   ======== ========= ========== ==================

The worst paths and their causes were read from the placed reports.

- ``in_valid`` into the input buffer's occupancy (-137 ps): the 320 ps input
  budget is followed by a 10-bit adder in the same cycle.
- Each lane's ``rst_n`` (-84.5 ps): the lane's view asks for the reset 448 ps
  before the clock, because a test-mode bypass fans the raw pin out to every
  lane register.
- The dealer's column products (-73 ps), with about 170 ps of wire.
- The input-buffer collar compare (-12.7 ps) in the same cycle as the
  macro's output.
- Shift and capture: every failure is a lane's ``scan_out`` going straight
  to a top ``scan_out`` pin, which the top's own chain stitching removes.

The first global route had no overflow. The north band's busiest cut, at
the crossbar (x = 315 um), carries 1,080 nets, at 43% of M2, 50% of M4 and
39% of M6. Early sign-off gave SIGNOFF PARTIAL with every judged check
passing. The RTL causes above were fixed next; no clock tree or routing was
run here.
