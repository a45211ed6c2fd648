..  ---------------------------------------------------------------------
..  lane-01-place.rst         First synthesis and placement of the lane
..  ---------------------------------------------------------------------

===================================
Lane run 01: first full-size layout
===================================

The lane was synthesized at full size with two heaps, floorplanned from
the specification's plan and placed with scan flops, clock gates, 5% OCV
and 3% setup uncertainty at the slow corner, with an ideal clock. The RTL
was that of commit a6db268 and the scripts those of d798822.

The first synthesis of the RTL as first integrated gave 55,848 cells,
well under the 110,000 that sign-off reaches on this machine, so the lane
keeps two heaps. The heaps take 31,863 of them. The dealer filter and the
stepper queue added since then bring the count to 61,777.

The plan's outline of 125 x 219 um was derived for 70,000 cells of 0.11
um2. The synthesized cells are larger (17,575 um2 with the macros), so the
outline was redone at 63% to 125 x 229 um.

Two causes dominated the first placements. Synthesis had subtracted its
own clock-tree estimate from the port budgets, which left every port path
short, and the reset bypass of test mode made the raw reset look critical
at 714 ps. Port budgets are now timed against a virtual clock in
synthesis, and test mode is held off in the layout's own mode.

.. table:: Placed lane, slow corner, ideal clock

   ======================= ============= ===========
   Figure                  First place   This run
   ======================= ============= ===========
   func WNS                about -300 ns +6.3 ps
                           TNS
   func TNS                              0
   heap compare path                     +13.8 ps
   shift and capture WNS                 +1028 ps
   utilization                           72.4%
   SLVT share of cells                   17.0%
   scan chains                           15 of 895 to 896
   longest scan hop                      36.8 um
   ======================= ============= ===========

The heap compare path runs from the level 8 register file's read data
through the compare, the select and the collar to the level 7 register
file's write data. The macro's clock to output takes 239.8 ps with its 10%
derate, and logic and wire take 384 ps against the 374 ps budget, which the
slack absorbs.

Early sign-off (``--early`` on the placed DEF) gave SIGNOFF PARTIAL with
lock, placement taps, sdc, constrained and exceptions passing. A trial
global route had no overflow, with the fullest spot at 116% over the
definition cache. No clock tree, hold repair or routing was run.
