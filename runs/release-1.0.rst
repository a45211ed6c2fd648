..  ---------------------------------------------------------------------
..  release-1.0.rst           Release run of version 1.0
..  ---------------------------------------------------------------------

=================================
Release run 1.0: make signoff
=================================

``make signoff SIGNOFF_J=12`` ran on a clean clone of commit 522b158 at
16:44 and ended at 18:31 (1 h 47 min). It built the lane and the top from
the committed files alone, ran one whole sign-off of each level, one after
the other, and then the project's scripts. The layouts it built equal those
of runs lane-08-pins and top-10-pins byte for byte (the final DEF of each
level has the same SHA-256). The clone stands outside the project's
workspace, so sign-off's lock check had no locked files to compare there
and reported N/A. The checkout of the project compared them (LOCK PASS).

.. image:: top-10-pins-small.png
   :alt: Routed top of the release, input buffer macros in the west column, four lanes under dense M7, north band with the crossbar

1 Sign-off
==========

The verdict lines were these.

.. code-block:: text

   SIGNOFF PASS bex_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 4186, recorded as 4180 (within 0.02)
   SIGNOFF FAIL bex_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Every check of the top passed but ``record``. The top's record row was last
written by run top-09-grid, and the layout of run top-10-pins, with one
more lockup latch, has six more endpoints under timing exceptions. That
figure is held exactly, and the row was not renewed after the layout
changed. The row was renewed from the same layout
(``signoff run signoff/bex_top.toml --only exceptions --record``), and the
release fault and release bars were then judged by ``signoff run
--release`` at both levels (section 4).

The main figures of the two whole runs are listed below.

.. table:: Sign-off figures of the release layouts

   ======================== ============================ ============================
   Figure                   bex_lane                     bex_top
   ======================== ============================ ============================
   setup, SS / TT / FF      +13.2 / +99.0 / +114.2 ps    0.0 / +53.8 / +94.4 ps
                            (func and bist)              (func and bist; latches
                                                         borrow at SS)
   setup in shift and       +1,025.3 ps at SS            0.0 ps (latches)
   capture
   hold, SS / TT / FF       +25.0 / +14.5 / +6.7 ps      +24.0 / +15.1 / +8.7 ps
   clock slew               24.8 ps                      57.8 ps (limit 60)
   static drop, VDD / VSS   0.335% / 0.360%              1.530% / 1.658%
   power at SS              156.4 mW (126.4 macros)      664.9 mW (636.5 macros and
                                                         lanes)
   cells                    65,724 synthesized,          42,973 synthesized,
                            73,586 placed                63,010 placed
   wire length              523,677 um                   761,206 um
   mutants, all / control   27 of 30 / 17 of 20          27 of 30 / 18 of 20
   coverage, lines /        99.73% / 99.73%              99.69% / 99.53%
   branches
   drc, lvs                 pass, pass                   pass, pass
   ======================== ============================ ============================

2 Project scripts
=================

``make -k signoff-scripts`` then ran on the same build. Every check passed
but the two route gates, which read ``signoff/pending`` and stopped because
the file had been removed with its last row. Commit 7f84a66 keeps the list
as an empty file, and both gates and their bad inputs then passed on the
same layouts (``make check-gate check-gate-bad``).

.. code-block:: text

   whole block: 357354 cells, SLVT 60291 (16.87%), limit 25%
   whole block: hold buffers 763.5 um2 of 53528.1 um2 (1.43%), limit under 7%
   final 69.0%: cells 11100.9 um2, taps 173.1 um2, macros 9490.9 um2, limit 75%
   widest channel 10.92 um (limit 12 um)
   north pins 782
   sum of the levels, VDD 0.8688% at the workload's power (limit 2.40%), 1.0860% at 1.25 times (limit 3.0%)
   sum of the levels, VSS 0.9405% at the workload's power (limit 2.40%), 1.1756% at 1.25 times (limit 3.0%)
   lane ties check passed
   bex_top/setup: setup -0.0 ps at SS, bex_top/hold: hold 8.9 ps at FF
   bex_lane/setup: setup 5.9 ps at SS, bex_lane/hold: hold 7.8 ps at FF
   XCHECK PASS (top and lane, RTL and final netlists)
   flat timing: PASS
   Verdict: EQUIVALENT (exit 0)   (lane and top)

Every check also failed on its bad input, as required.

Flat timing, from the final netlists and extractions of both levels, gave
the figures below (ps; d- is a path across the lane boundary, c- a path
into or out of a scan chain's lockup latch).

.. code-block:: text

   mode     corner    setup       TNS    hold     TNS  d-setup  d-hold  c-setup  c-hold
   func     SS          0.0       0.0    25.1     0.0     36.5    75.5    777.8   335.0
   func     FF        104.8       0.0     8.9     0.0    325.1    37.5    911.7   363.5
   shift    SS          0.0       0.0    25.1     0.0   4194.0    75.5      0.0  2478.0
   shift    FF          0.0       0.0     8.9     0.0   4482.6    37.5      0.0  2506.5
   capture  SS          0.0       0.0    25.1     0.0   4194.0    75.5      0.0  2478.0
   capture  FF          0.0       0.0     8.9     0.0   4482.6    37.5      0.0  2506.5
   bist     SS          0.0       0.0    25.1     0.0     36.5    75.5    777.8   335.0
   bist     FF        104.8       0.0     8.9     0.0    325.1    37.5    911.7   363.5

3 Final-netlist simulations
===========================

``make gate`` ran the scan flush through every chain and the memory BIST
through the TAP on the release's final netlists, in the four-state
simulator. The closing lines were these.

.. code-block:: text

   lane: scan_flush: 15 chains of 988 to 988 cells, 0 inverting, 2040 shift cycles, 0 hops off the chain list
   lane: scan flush: 15 chains, 2040 shift cycles, 15 chains pass, 0 fail   SCAN PASS
   top:  scan_flush: 60 chains of 1168 to 1187 cells, 4 inverting, 2438 shift cycles, 0 hops off the chain list
   top:  scan flush: 60 chains, 2438 shift cycles, 60 chains pass, 0 fail   SCAN PASS
   bist: BIST_STATUS 000000000000000001, read from 3000 core cycles into the run   BIST PASS
   fault: u_lane2...g_macro_level[7].g_side[1].u_sram.g_64x64.u_macro bit 17 stuck at 0
   fault: BIST_STATUS 000008000000000001, read from 3000 core cycles into the run   BIST PASS

The planted fault sets bit 51 alone, the fail bit of that macro. The chain
table (chain, length, first and last cell) of both levels is in the
integration notes, section 4.2, generated by ``scripts/chain_table.py``
from the same chain reports. The TAP instruction codes and the BIST
fail-bit map are in the interface specification.

4 Release runs
==============

The top's record row was renewed from the release layout in commit
3e0ab4c (``signoff run signoff/bex_top.toml --only exceptions --record``,
which also passed the exceptions check). The release bars were then judged
by ``signoff run --release`` at each level, in the project's checkout,
where sign-off compares the locked limits, on layouts equal to the
release's (the same SHA-256 of each final DEF). A release run also plants
the project's release faults, and nothing may stand open.

The lane's release run (eight jobs, beside other work, 63 minutes)
gave this verdict.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed
   SIGNOFF PASS bex_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run (fourteen jobs, 64 minutes, on the files of commit
3e0ab4c) planted the fault that exchanges the nets of two bits of
``u_lane0``'s strip output bus (``trap_data[0]`` and ``trap_data[1]``) in a
copy of the final DEF, and ``lvs`` caught it. Its verdict lines were these.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed
   PASS  faults       1 of 1 items passed, 1339 s
           lane0_strip_bits_exchanged: caught by lvs:shorts: 2 shorts: _011605_ to _011606_, _011605_ to _011606_
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bex_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both levels are therefore signed off under the release bars, with nothing
open. Release 1.0 is commit 3e0ab4c, tagged ``v1.0``. The commits after it
change only documents and run records.
