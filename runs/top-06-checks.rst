..  ---------------------------------------------------------------------
..  top-06-checks.rst         Layout and constraint checks of the final top
..  ---------------------------------------------------------------------

========================================
Top run 06: layout and constraint checks
========================================

The final layout of run 05 was held to sign-off's layout checks, and to
its clock, constraint and netlist structure checks, in runs of their own
with four threads. The RTL was that of commit 0e6e300, with the working
tree's scripts. The whole sign-off of the top was not run, because the
lane's own whole run held the machine until too late for one before the
end of this work.

.. table:: Sign-off checks of the final top

   ============ ======== ============================================================
   Check        Verdict  Figures and notes
   ============ ======== ============================================================
   slack        PASS     84 of 84 items, setup 0 ps (lockup latches), hold +8.1 ps
   electrical   PASS     25 of 25 items
   placement    PASS     4 of 4 items, cell area 9,345 um2
   grid         PASS     7 of 7 items
   routing      PASS     6 of 6 items, 754,190 um of wire, no router violation
   macros       PASS     11 of 11 items
   antenna      N/A      the kit has no antenna rules
   structure    PASS     7 of 7 items, with the latches, unread inputs and constant
                         outputs listed (second run)
   crossings    FAIL     13 of 14 items (second run), reset/rst_core_n in BIST mode
   ============ ======== ============================================================

The first run of structure and crossings failed on what the
configuration did not list: 136 unread inputs (``ahb_hburst``,
``ahb_hprot``, ``ahb_htrans[0]``, ``ahb_hwdata[31:20]`` and
``in_data[251:136]``, all unused by the interface specification), nine
read data bits that are zero in every register, and the design's own
crossings (request and acknowledge synchronizers, the strip edges and the
overflow counts held under them, the BIST fail bits read over the TAP, and
fabric registers at chain ends in capture mode). Each now stands in the
configuration with its reason. One item is left::

   fail reset/rst_core_n: in mode bist, rst_core_n to lanes_ready: stage 1 of 2
        (lanes_ready) must feed one flip-flop of its own clock and nothing else

In the BIST mode alone, the raw core reset reaches ``lanes_ready``, the
input buffer's ``hold_valid`` and ``occupancy`` and 1,607 more registers
as a synchronizer's first stage would. The functional mode passes the
same check, so the difference lies in what that mode's case analysis
holds. It stands in the pending list, not yet traced.

The GDS was merged by KLayout from the final DEF, the kit's cell layouts
and the lane's routed GDS. The SRAM macros stay empty cells, as the kit
ships no layout for them.

The run that also held the clock, SDC, constraint and exception checks
had not finished them after 40 minutes, two of its sessions still in the
exception audit, and was stopped at the end of this work: those four
checks have no verdict here.

Not run: bench, coverage, mutants, gatesim, equivalence, the RTL
comparison, power, drop, DRC, LVS, levels and the release bars. The
levels check needs the lane's own whole run to pass on the same GDS and
RTL.
