..  ---------------------------------------------------------------------
..  release-1.5.rst           Release run of version 1.5
..  ---------------------------------------------------------------------

===============================================
Release run 1.5: four port defects on a new base
===============================================

Release 1.5 is revision 5 (``ID`` 0x42455805, IDCODE 0x50BE0001) on a new
base on all layers. It mends four defects of release 1.4 at the block's
ports, times ``scan_en`` in shift and capture, feeds the top's drop from
bumps on one 50 um grid and drops the lane's waiver over every heap
register. The core clock stays at 667 ps.

1 Defects and their tests
=========================

Each defect has a check in the top-level testbench that fails on the RTL
of release 1.4 (commit 1467b53) and passes on release 1.5. The checks ride
in four of the twelve bench runs, since the bench may have twelve runs at
most, and each also runs alone by its name. The failing lines below are
from the simulator on the 1.4 RTL at 0.714 ns, from the run that carries
the check.

.. table:: Defects, mends and tests

   ===================== ================================== ================================== ===================
   Defect                Cause                              Mend                               Test (run)
   ===================== ================================== ================================== ===================
   a core reset pulse    ``in_ready`` and every             both gates also take the           ``reset_pulse``
   between two edges     ``outN_valid`` were gated by the   synchronized core reset, which     (``+test=resets``)
   leaves the ports      raw pin alone, high again at the   holds until the releasing edge
   open at the next edge edge that clears the registers
   an ERROR answer after the pending address-phase flag     the flag clears while the fabric   ``powerup_bus``
   power-up with         cleared on the core's lanes-ready  reset and the core reset pin,      (``+test=ahb``)
   ``clk_core`` stopped  register, which needs clk_core     synchronized on clk_fabric, are
                                                            both asserted
   leaving BIST mode     the counts' copy was zeroed while  ``STATUS[8]`` and the copy follow  ``bist_counts``
   sets ``IRQ_STATUS``   lanes-ready was low, in BIST mode  a core-reset state register that   (``+test=overflow``)
                         too                                only a core reset sets
   zero-height pieces    the cutter's last stage tested     it also tests that the part's      ``zero_height``
                         only the bases                     height is not zero                 (``+test=fence``)
   ===================== ================================== ================================== ===================

Lines from the runs on the 1.4 RTL:

.. code-block:: text

   resets:   ERROR 201.634 ns, core cycle 282: in_ready 1 at E1 (the first rising edge after the pulse)
             with the core in reset, so the word offered is taken
   resets:   ERROR 201.634 ns, core cycle 282: strip 0 valid 1 at E1 (the first rising edge after the
             pulse) with the core in reset and ready high, so its record moves (also strips 1 to 3)
   ahb:      ERROR 262.673 ns, core cycle 172: core clock stopped: cycle 1 after the fabric release has
             hreadyout 0 hresp 1, not a zero-wait OKAY
   ahb:      (four states, from power-up) cycle 1 after the fabric release has hreadyout x hresp x
   overflow: ERROR 7423.923 ns, core cycle 10398: irq 1 with IRQ_STATUS cleared and no overflow count
             grown since
   overflow: ERROR ...: in BIST mode: OVERFLOW1 reads 0, 9 before BIST mode (core cycle 2745)
   fence:    ERROR strip 0 band 1 cycle ...: record 11001f9001f9003e8003f2003e8003f2 is not in the
             expected band (and bands 2 to 4, for R180, MX and MY)

On the 1.5 RTL the twelve runs pass in the simulator in 8.8 s together, the
four carrying runs in four states too. The reference model gives a
definition of zero height no piece in every orientation.
