..  ---------------------------------------------------------------------
..  eco-04-top-trial.rst      Trial metal-only change on the 1.4 top base
..  ---------------------------------------------------------------------

====================================================
ECO run 04: trial metal-only change on the 1.4 base
====================================================

Release 1.4 is a new base on all layers, at revision 4. This trial shows
that its spare islands, its revision cells and the metal-only stage still
work on it. It is not released, and its results stay in
``build/top/trial_eco``; the routed top in ``build/top/final`` is read and
never written.

The trial inverts the top's ``irq`` output through the nearest spare
inverter that is still tied, and moves the revision from the base's to
the next, 4 to 5, on the revision cells of ``ID`` and the IDCODE. The plan
(``flow/top/trial_plan.tcl``) now takes the base's revision from the make
files and exchanges the ties of each bit that differs, which is bit 0
alone here. ``make top-trial-eco`` reconnects the cells with the
metal-only stage of release 1.2, routes the changed nets again, streams the
trial's GDS and runs the base-layer comparison against the base. It ran
on the top of run speed-02-grade (commit 1854e51).

1 Changes
=========

.. code-block:: text

   trial: irq inverted by spare_r00_c01_inv_0, 15.93 um from its port buffer output7760
   trial: revision 4 to 5, bits 0
   eco: 7 pin connections changed, 7 nets routed again
   eco: 0 empty nets removed

The inverter takes the port buffer's input net and drives the buffer, and
the tie-high and tie-low of bit 0 of the ID's revision byte and of the
IDCODE's version exchange their wires.

.. table:: Trial results

   =============================== ===================================
   Item                            Result
   =============================== ===================================
   cells added, removed, resized   none
   router violations               0
   antenna                         0 nets, 0 pins
   ``irq`` path at SS (setup)      +402.1 ps
   ``irq`` path at FF (hold)       +82.8 ps
   routed timing, whole top        SS setup -0.0 / FF hold +8.2 ps, as
                                   the base's routed figures
   detailed route                  48 s on 4 threads
   =============================== ===================================

2 Base-layer comparison
=======================

``make eco-base-compare`` with the base and the trial as its inputs (run
by the trial's target) compares the 15 base layers of the two GDS files,
named from the kit's layer map, by XOR, and every instance of the two DEF
files by master, place and orientation.

.. code-block:: text

   GDS base layers compared: 15
   DEF instances compared: 275,643; masters changed 0, moved 0, missing 0, added 0; 3 s
   base comparison (GDS and DEF) passed

Every base layer is equal, from ``fin`` (16,844,240 shapes) to ``V0``
(22,175,196 shapes), in 1,316 s. The comparison's three bad inputs (a
moved cell, a resized cell, a polygon added in a lane) are run by
``make eco-base-compare-bad`` in the release run.

3 Not checked
=============

The trial's netlist was not simulated and not proved equivalent to an
RTL, since no RTL describes it; sign-off was not run on it.
