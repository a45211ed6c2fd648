..  ---------------------------------------------------------------------
..  lane-02-equiv.rst         Lane placed netlist against its RTL
..  ---------------------------------------------------------------------

=====================================
Lane run 02: equivalence after layout
=====================================

The placed database on hand had been built before the lane's RTL
registered its input handshake and collar read data and dropped its reset
bypass. The lane was synthesized, floorplanned and placed again from the
current RTL before the check. The new netlist has 66,235 cells and 14,835
registers, against 61,777 and 13,447 before, and placement reaches the
same timing with one more point of utilization.

.. table:: Placed lane before and after the new synthesis

   ======================== ============ ============
   Figure                   Before       After
   ======================== ============ ============
   synthesized cells        61,777       66,235
   registers                13,447       14,835
   placed cell area (um2)   20,162       20,615
   utilization              72.4%        74.0%
   scan chain length        895 to 896   988
   longest scan hop (um)    36.8         38.3
   setup WNS, SS, ideal     +6.3 ps      +8.9 ps
   ======================== ============ ============

The check (``make lane-equiv``) compares the scan-stitched placed netlist
with a reference written from the RTL. Both lose ``scan_out``, since only
the netlist has the chains, and ``scan_en`` and ``scan_test_mode`` are
held at 0. Macros are compared at their pins and the tap cells, which
carry no logic, are left out. The run took 30 s of wall time on three
threads and 1.2 GB.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to
   one), assuming inputs held at constants: scan_en=0, scan_test_mode=0
   ... boxes, compared at their pins alone: 17

Scan shift and test mode are not covered by this check. They are left to
the scan shift simulation on the final netlist.
