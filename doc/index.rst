..  ---------------------------------------------------------------------
..  index.rst                 Index of the Grazingland-BEX documents
..  ---------------------------------------------------------------------

=========================
Grazingland-BEX documents
=========================

Grazingland-BEX is the band expander and sorter of the reticle-inspection
renderer, hardened on ASAP7 at 1.40 GHz as a top level with four identical
lane partitions. Its documents are listed below in the order in which a new
reader needs them.

.. table:: Documents

   ======================================================= ==========================================================
   Document                                                Contents
   ======================================================= ==========================================================
   `Grazingland-BEX interface <interface.rst>`_            ports, records, input words, registers, resets, TAP, lane
                                                           ports and links, and the outcome wherever requests meet
   `Grazingland-BEX specification <specification.rst>`_    design and data flow, units and pipeline, heap and band
                                                           protocol, memories, clocks, resets and modes, ports,
                                                           test, floorplan, power, budgets, verification, sizing
   `Grazingland-BEX design review <design_review.rst>`_    review findings with their severity, fix, covering test
                                                           or run, and status
   `Grazingland-BEX integration notes <integration.rst>`_  views handed over, clocks and resets at the boundary,
                                                           pins, layers, power, scan, TAP, LVS and estimates
   unit design notes (``units``)                           one page for each of the sorter, expander, top, models
                                                           and testbench, with stages, hazards and what
                                                           verification needs
   ======================================================= ==========================================================

The interface specification is the contract that the testbench and the
reference model check. Where another document and the interface
specification differ, the interface specification holds.
