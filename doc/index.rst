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

   ============================================================= ==========================================================
   Document                                                      Contents
   ============================================================= ==========================================================
   `Grazingland-BEX interface <interface.rst>`_                  ports, records, input words, registers, resets, TAP, lane
                                                                 ports and links, and the outcome wherever requests meet
   `Grazingland-BEX specification <specification.rst>`_          design and data flow, units and pipeline, heap and band
                                                                 protocol, memories, clocks, resets and modes, ports,
                                                                 test, floorplan, power, budgets and throughput,
                                                                 verification results, sizing
   `Grazingland-BEX design review <design_review.rst>`_          review findings with their severity, fix, covering test
                                                                 or run, and status
   `Grazingland-BEX integration notes <integration.rst>`_        views handed over, pins, layers, clocks and resets at the
                                                                 boundary, power, scan, TAP, host rules, LVS and estimates
   `Layout checks <checks.rst>`_                                 the project's own checks of SLVT share, hold buffers,
                                                                 utilization, channels, pin order, summed drop and routing
   `Flat timing <flat_timing.rst>`_                              both levels' final netlists and parasitics timed as one,
                                                                 every mode at SS and FF
   ============================================================= ==========================================================

Each unit has a design note of its own, with its stages, its hazards and
how they are resolved, and what verification needs. They are listed below.

.. table:: Unit design notes

   ============================================================= ==========================================================
   Note                                                          Contents
   ============================================================= ==========================================================
   `Lane sorter <units/sorter.rst>`_                             heap pipeline, same-edge bypass, clear sweep, BIST
                                                                 collars, band control
   `Lane expander <units/expander.rst>`_                         stepper, definition cache, orientation, strip cut, the
                                                                 dealer's filter and throughput budget, lane ports
   `Top-level units <units/top.rst>`_                            input buffer, dealer, crossbar, clock-domain crossings,
                                                                 resets, memory BIST controller, TAP
   `Reference model and protocol models <units/models.rst>`_     Python reference model, test cases, Murphi models of the
                                                                 band protocol and the heap pipeline, counterexamples
   `Top-level testbench <units/bench.rst>`_                      checks, the twelve runs, the throughput figure, reset
                                                                 sequences
   `Unknown outputs after reset <units/xcheck.rst>`_             four-state runs of the top and the lane, RTL and final
                                                                 netlists, from an all-unknown start
   `Scan flush and BIST on final netlists <units/gate.rst>`_     shift through every chain of both levels, memory BIST
                                                                 through the TAP with a planted fault
   ============================================================= ==========================================================

The run records in ``runs/`` keep the layout and equivalence runs that
decided something, with the table of all runs in ``runs/runs.csv``.

The interface specification is the contract that the testbench and the
reference model check. Where another document and the interface
specification differ, the interface specification holds.
