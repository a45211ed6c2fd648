..  ---------------------------------------------------------------------
..  design_review.rst         Review findings, fixes and their tests
..  ---------------------------------------------------------------------

=============================
Grazingland-BEX design review
=============================

1 Findings
==========

The plan was reviewed before any design work, from the requirements and the
plan alone. Each finding was shown by a concrete case worked through the plan,
and the plan was then fixed. Findings R1 to R9 and the minor items m1 to m6
come from that review. Findings S1 to S4 come from a second review of the
fixed plan, and their fixes changed the architecture as follows.

a) Definition loads travel on each lane's reference link in stream order, and
   the lane writes them after every earlier reference has read the cache. The
   separate definition link is removed.

b) Every reference is given to all four lanes, and each lane expands exactly
   the columns whose origin lies in its strip.

c) After every core reset and at the end of every BIST run, every heap clears
   the valid bits of its register-file levels, and ``in_ready`` stays low until
   all lanes are done.

d) An AHB-Lite address phase accepted during a fabric reset is recorded in a
   flag that the fabric reset does not clear, and is answered with the
   two-cycle ERROR after the release.

The findings, their fixes and the tests or runs that cover them are listed
below. A serious finding loses or corrupts data, misses a target or leaves a
block in an unknown state. The design is described in the specification and
the ports in the interface specification.

.. table:: Findings

   === ============================================== ======== ============================================== ======================================== ==========
   No. Finding                                        Severity Fix                                            Covered by                               Status
   === ============================================== ======== ============================================== ======================================== ==========
   R1  A pop that takes the last slot two cycles      serious  A heap drains only after it has filled, and a  heap pipeline model (back-to-back pops   not run
       after the pop before it reads that entry                pop sinks the hole left by the root, so no     over the last slot), heap unit bench
       before the earlier pop has moved it, so one             entry moves up from the bottom.                with these keys, ``+test=random``
       entry is duplicated and another lost (keys 1,
       2, 10, 3, 20 leave as 1, 2, 3, 3, 10).

   R2  Inserts at the drain rate leave a gap at every serious  The filling heap takes one insert a cycle, and ``+test=workload`` with equal,           not run
       band switch, giving 2.05 to 2.67 cycles per             a heap is free as soon as its last pop enters. alternating and random band sizes
       trapezoid.

   R3  A band-end marker of band b+2 completes band b serious  Band number modulo 4 on pieces and markers,    band protocol model, ``+test=longref``   not run
       while one lane is still cutting a long                  one marker flag per source and band, later
       reference of band b.                                    bands held per source by ``xin_open_band``.

   R4  Dealing references round-robin lets            serious  Each lane expands the columns in its own strip ``+test=workload`` in random and         not run
       head-of-line blocking starve the heaps, down            (change b, which replaces dealing by the strip x-ordered reference order,
       to 4.0 cycles per trapezoid in a band listed            of the origin).                                ``+test=crossing``
       in x order.

   R5  The strip edges change under the last          serious  Swath start carries the edges in stream order, ``+test=swaths``                         not run
       references of a swath, so their pieces go to            and each cutter switches when it arrives.
       the wrong lanes.

   R6  After a fabric reset alone, the next swath is  serious  ``CFG_VALID``, which the host sets after the   ``+test=resets`` (fabric reset with a    not run
       cut at the reset values of the edges.                   edges and a fabric reset clears. A swath start swath start queued behind it)
                                                               waits for it.

   R7  ``trst_n`` acts through a synchronizer, so     serious  ``trst_n`` clears the TAP registers directly,  ``+test=resets`` (TAP reset with ``tck`` not run
       with ``tck`` stopped it does nothing, and               with recovery and removal timed against        stopped), ``+test=tap_bist``
       after its release two TMS bits are lost.                ``tck``.                                       (instruction load on the first ``tck``
                                                                                                              edge after ``trst_n`` rises)

   R8  The heap path budget leaves out the bypass mux serious  Bypass entry compared in parallel and picked   trial synthesis of one heap with the     not run
       and OCV, which leaves about 336 ps against              by a registered match, 374 ps budget with OCV, macro views derated 10%, placed STA at
       about 405 ps of LVT logic.                              SLVT on the path.                              SS with 5% OCV on the level 5 to 8 paths

   R9  With VDD and VSS alternating on one bump grid  serious  Each rail on its own 50 um grid, offset by 25  IR drop of the first routed top with     open until
       fed at single points, the top alone drops 3.7           um, fed as points on the M9 straps. Drop split sources at the bump sites                routed
       to 5.1%.                                                0.4% lane and 2.0% top.

   m1  A core reset asserted between clock edges      minor    The asserted reset forces them low at once.    ``+test=resets`` (reset asserted between not run
       leaves ``in_ready`` and the strip valids high                                                          edges)
       at the next edge.

   m2  The scan hop exemption names lane ports and    minor    The rule reads as a hop that starts or ends at chain hop check on the stitched layout   not run
       top pins instead of partition ports.                    a partition port.

   m3  An empty band cannot be marked within the 131  minor    One record with last set and top y below       ``+test=longref``, ``+test=random``      not run
       pins of a strip.                                        bottom y.

   m4  A write and a read of the input buffer meet on minor    The read takes the bank and the write waits    input buffer unit bench (full rate with  not run
       one bank whenever it holds an even number of            one cycle in a holding register (interface     read-side stalls of 1 to 5 cycles)
       words, and the outcome is not stated.                   specification, section 15).

   m5  A lane outline of 125 x 216 um starts at 63.7% minor    125 x 219 um, which starts at 62.8%.           utilization check on the placed lane     not run
       utilization.

   m6  The lane's locked ceiling of 140,000 cells     minor    A lane that synthesizes above 110,000 cells    first synthesis of the lane              not run
       lies above the sign-off's reach of about                drops to one heap.
       110,000.

   S1  Valid bits left in heap levels 6 to 8 by       serious  Every heap clears its register-file valid bits heap unit bench (clear after a BIST run  not run
       power-up, a core reset or a BIST run join the           after every core reset and BIST run (128       that leaves every word valid),
       next band as stale entries.                             cycles), and ``in_ready`` stays low until all  ``+test=resets`` (a large band, a core
                                                               lanes are done (change c).                     reset, then a smaller band),
                                                                                                              ``+test=tap_bist`` (traffic after a BIST
                                                                                                              run)

   S2  An array spanning the strips is expanded by    serious  Every reference goes to all four lanes, and    ``+test=crossing``, ``+test=workload``   not run
       one lane, whose one expander feeds four                 each expands exactly its own columns (change
       sorters, so throughput halves.                          b).

   S3  The definition fence has no completion signal, serious  Definition loads travel on the reference link  ``+test=fence``                          not run
       and definitions on their own link can pass              in stream order and are written after every
       references.                                             earlier reference has read the cache. The
                                                               ``def_`` link is removed (change a).

   S4  An AHB write addressed during a fabric reset   serious  A flag that the fabric reset does not clear    ``+test=ahb``, ``+test=resets``          not run
       is accepted and lost with OKAY.                         records the address phase, which gets the
                                                               two-cycle ERROR after release (change d).
   === ============================================== ======== ============================================== ======================================== ==========

2 Status
========

None of the tests or runs in the table had a run record when the table was
written, so every one is shown as not run. R9 stays open until the top is
first routed. The status column is updated as each run lands, with a
reference to the run's record.

3 Changes a to d against the cases
==================================

The four architecture changes were themselves worked through every case in
the table. Two results need a note.

Change b replaces the fix of R4, so the x-ordered case of R4 was worked
through it again. Every lane now sees every word, and the dealer moves on
only when all four lane links have room. The 2.0 cycles per trapezoid of that
case then depend on how many of its own references a lane can queue ahead of
the others, and on how fast a lane passes the columns of a reference that lie
outside its strip. Both conditions are derived in the specification, section
11.2, and ``+test=workload`` covers them in x-ordered order.

The flag of change d has no reset. It records every cycle whether an address
phase is waiting for its data phase, so it clears on the first idle bus cycle
and does not stay unknown in the four-state run after reset.
