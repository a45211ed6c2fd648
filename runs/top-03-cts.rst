..  ---------------------------------------------------------------------
..  top-03-cts.rst            Core trunk, clock trees and repair
..  ---------------------------------------------------------------------

======================================
Top run 03: core trunk and clock trees
======================================

The core clock is built as a trunk of placed repeaters with a tree below
each tap. The root stands over the ``clk_core`` pin in the centre channel.
One spine runs along the south band under the lanes' clock pins, with a
tap for each lane and two for the south band's registers. A second spine
rises through the centre channel and runs along the north band, with
eight taps over its length, and a third climbs the west column. Each
register joins the nearest tap, the tree builder grows a tree below each
tap, and the two input buffer macros then join the leaf net of their
nearest register, so that they are clocked with their flops. The fabric
and test clocks get trees of their own from their pins. Delay cells ahead
of the taps bring every branch to the latest one at the slow corner. Runs
were made on the RTL of commit 0e6e300 with the working tree's scripts.

In the first build the trunk was plain wire from the root to the taps.
Registers saw the clock at about 1.7 ns and the lanes' pins at 2.7 ns, and
the balance then padded every register branch by 24 delay cells to follow
the lanes. Two causes were found. The trunk nets, up to 600 um long, had
no repeaters, and the lane views in use come from the placed lane, with
no tree inside: their clock pin carries the whole clock net, 4.66 pF, and
no insertion delay. The trunk now has a repeater every 60 um. While the
lane views carry no insertion delay, the lanes' ports are left out of the
flow's repair and out of the balance, because their timing would change
with the lane's own tree (the flow prints this; sign-off times them as
the views stand). The balance also oscillated with a threshold of 8 ps
against delay cells of 24 ps, and now aims at a fixed target with a
threshold of half a cell.

.. table:: Core clock at the slow corner, flow mode

   ============================== =============== =============== ===============
   Figure                         First build     Placed views    Routed views
   ============================== =============== =============== ===============
   tree below a tap               76 to 152 ps    84 to 121 ps    92 to 130 ps
   taps before balance            not read        235 to 510 ps   248 to 501 ps
   register branches after        about 1,000 ps  512 to 528 ps   493 to 510 ps
   delay cells ahead of taps      240             46              49
   fabric registers               886 ps          527 ps          522 ps
   lanes' clock pins              2,955 ps        2,690 ps        227 to 243 ps
   lanes with their insertion     not counted     not counted     497 to 512 ps
   ============================== =============== =============== ===============

The lanes' views of their routed stage (run 04) give 269 ps of insertion
at the slow corner, and with them the lanes join the balance like any
other branch. Timing repair after the tree, with the slow and fast
corners loaded and a hold margin of 5 ps, ended as follows with the
placed views (flow mode, placement parasitics)::

   SS max worst slack -0.0 ps, total negative 0.0 ps
   SS min worst slack 15.3 ps, total negative 0.0 ps
   FF max worst slack 4.6 ps, total negative 0.0 ps
   FF min worst slack 6.0 ps, total negative 0.0 ps

Hold repair took 1,081 buffers. The only electrical misses were the
lanes' clock pins and the buffers that drive them (6.2 ns of slew on
5.3 pF), which come from the placed lane views. With the routed views and
the final constraints (run 05) the same step ended at -104.9 ps of setup
at the slow corner, on ends that routing and its repair then closed, and
+8.9 ps of hold at the fast corner, with 1,940 hold buffers, most of them
on the chains' first hops from ``scan_in``.

Open: the trunk's 500 ps of latency is long for this die. Fewer, larger
repeaters would shorten it and cut the share of OCV that it carries.
