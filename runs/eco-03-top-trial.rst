..  ---------------------------------------------------------------------
..  eco-03-top-trial.rst      Trial metal-only change on the 1.3 top base
..  ---------------------------------------------------------------------

====================================================
ECO run 03: trial metal-only change on the 1.3 base
====================================================

Release 1.3 is a new base on all layers. This trial shows that its spare
islands, its revision cells and the metal-only stage still work on it. It
is not released, and its results stay in ``build/top/trial_eco``; the
routed top in ``build/top/final`` is read and never written.

The trial inverts the top's ``irq`` output through the nearest spare
inverter that is still tied, and moves the revision from 3 to 4 on the
revision cells of ``ID`` and the IDCODE. The plan
(``flow/top/trial_plan.tcl``) finds the port buffer, the spare and the
tie pairs on the base's database, and ``flow/top/eco.tcl``, the stage of
release 1.2, reconnects them and routes the changed nets again. The run is
``make top-trial-eco``, which also streams the trial's GDS and runs the
base-layer comparison against the base.

1 Changes
=========

.. code-block:: text

   trial: irq inverted by spare_r00_c01_inv_1, 15.61 um from its port buffer output7544
   eco: 15 pin connections changed, 15 nets routed again
   eco: 0 empty nets removed

The inverter takes the port buffer's input net and drives the buffer. Bits
0 to 2 of the ID's revision byte and of the IDCODE's version each change,
so the tie-high and tie-low of each of the six pairs exchange their wires.

.. table:: Trial results

   =============================== ===================================
   Item                            Result
   =============================== ===================================
   cells added, removed, resized   none
   router violations               0 (after the first pass)
   antenna                         0 nets, 0 pins
   ``irq`` path at SS (setup)      +423.3 ps
   ``irq`` path at FF (hold)       +73.3 ps
   routed timing, whole top        SS setup -0.0 / FF hold +6.3 ps, as
                                   the base's routed figures
   detailed route                  25 s on 4 threads
   =============================== ===================================

2 Base-layer comparison
=======================

``make eco-base-compare`` with the base and the trial as its inputs (run
by the trial's target) compares the 15 base layers of the two GDS files,
named from the kit's layer map, by XOR, and every instance of the two DEF
files by master, place and orientation.

.. code-block:: text

   GDS base layers compared: 15
   DEF instances compared: 276,341; masters changed 0, moved 0, missing 0, added 0; 2 s
   base comparison (GDS and DEF) passed

Every base layer is equal, from ``fin`` (16,724,480 shapes) to ``V0``
(22,197,746 shapes), in 554 s. The comparison's three bad inputs (a moved
cell, a resized cell, a polygon added in a lane) are kept in
``make eco-base-compare-bad``, which now takes the 1.3 base by default.

3 Not checked
=============

The trial's netlist was not simulated and not proved equivalent to an
RTL, since no RTL describes it; sign-off was not run on it.
