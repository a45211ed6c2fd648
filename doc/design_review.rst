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

b) Each lane expands exactly the columns whose origin lies in its strip, and
   an array reference is given to every lane whose strip its columns reach.

c) After every core reset and at the end of every BIST run, every heap clears
   the valid bits of its register-file levels, and ``in_ready`` stays low until
   all lanes are done.

d) An AHB-Lite address phase accepted during a fabric reset is recorded in a
   flag that the fabric reset does not clear, and is answered with the
   two-cycle ERROR after the release.

Findings C1 to C12 come from a third reading, of the plan as changed by a to
d. Their fixes are listed in the table, and section 3 describes the one that
changed the architecture again.

The findings, their fixes and the tests or runs that cover them are listed
below. A serious finding loses or corrupts data, misses a target or leaves a
block in an unknown state. The design is described in the specification and
the ports in the interface specification.

.. table:: Findings

   === ============================================== ======== ============================================== ======================================== ==================================
   No. Finding                                        Severity Fix                                            Covered by                               Status
   === ============================================== ======== ============================================== ======================================== ==================================
   R1  A pop that takes the last slot two cycles      serious  A heap drains only after it has filled, and a  heap pipeline model (back-to-back pops   pass (model, ``tb_heap``,
       after the pop before it reads that entry                pop sinks the hole left by the root, so no     over the last slot), ``tb_heap`` with    ``+test=random``)
       before the earlier pop has moved it, so one             entry moves up from the bottom.                these keys, ``+test=random``
       entry is duplicated and another lost (keys 1,
       2, 10, 3, 20 leave as 1, 2, 3, 3, 10).

   R2  Inserts at the drain rate leave a gap at every serious  The filling heap takes one insert a cycle, and ``+test=workload`` with bands of         pass, 2.000 cycles per trapezoid
       band switch, giving 2.05 to 2.67 cycles per             a heap is free as soon as its last pop enters. different sizes                          (``+test=workload``)
       trapezoid.

   R3  A band-end marker of band b+2 completes band b serious  Band number modulo 4 on pieces and markers,    band protocol model, ``+test=longref``   pass (model, ``+test=longref``)
       while one lane is still cutting a long                  one marker flag per source and band, later
       reference of band b.                                    bands held per source by ``xin_open_band``.

   R4  Dealing references round-robin lets            serious  Each lane expands the columns in its own       ``+test=workload`` in random and         pass, 2.000 (``+test=workload``),
       head-of-line blocking starve the heaps, down            strip, and the dealer gives a reference only   x-ordered reference order,               ``+test=crossing``
       to 4.0 cycles per trapezoid in a band listed            to the lanes whose strips its columns reach    ``+test=crossing``
       in x order.                                             (change b, C2, C3).

   R5  The strip edges change under the last          serious  Swath start carries the edges in stream order, ``+test=swaths``                         pass (``+test=swaths``)
       references of a swath, so their pieces go to            and each cutter switches when it arrives.
       the wrong lanes.

   R6  After a fabric reset alone, the next swath is  serious  ``CFG_VALID``, which the host sets after the   ``+test=resets`` (fabric reset with a    pass (``+test=resets``)
       cut at the reset values of the edges.                   edges and a fabric reset clears. A swath start swath start queued behind it)
                                                               waits for it.

   R7  ``trst_n`` acts through a synchronizer, so     serious  ``trst_n`` clears the TAP registers directly,  ``+test=resets`` (TAP reset with ``tck`` pass (``+test=resets``,
       with ``tck`` stopped it does nothing, and               whether ``tck`` runs or not. Its path from the stopped), ``+test=tap_bist``, ``tb_tap`` ``+test=tap_bist``, ``tb_tap``)
       after its release two TMS bits are lost.                pin is held to half a ``tck`` period.          (instruction load on the first ``tck``
                                                                                                              edge after ``trst_n`` rises)

   R8  The heap path budget leaves out the bypass mux serious  Bypass entry compared in parallel and picked   STA of the placed and then the routed    pass, an estimate: sign-off setup
       and OCV, which leaves about 336 ps against              by a registered match, 374 ps budget with OCV, lane at SS with 5% OCV and the macro     +4.7 ps on the routed lane at SS
       about 405 ps of LVT logic.                              SLVT on the path.                              views derated 10%, level 5 to 8 paths    with typical-only macro views (run
                                                                                                                                                       lane-05-signoff)

   R9  With VDD and VSS alternating on one bump grid  serious  Every bump on one 50 um grid, the rails        IR drop of the routed top with sources   pass: VDD 0.97%, VSS 1.04% (run
       fed at single points, the top alone drops 3.7           alternating, each fed as points on the M9      at the bump sites                        release-1.6)
       to 5.1%.                                                straps under its 16 um pad. Drop split 0.4%
                                                               lane and 2.0% top.

   m1  A core reset asserted between clock edges      minor    The raw reset pin and the synchronized core    ``+test=resets`` (a reset asserted       pass (run release-1.5)
       leaves ``in_ready`` and the strip valids high           reset together force them low, from the moment between edges, then a pulse wholly
       at the next edge.                                       that the pin falls until the release.          between two edges)

   m2  The scan hop exemption names lane ports and    minor    The rule reads as a hop that starts or ends at chain hop check on the stitched layout   lane: longest hop 36.8 um (run
       top pins instead of partition ports.                    a partition port.                                                                       lane-01-place). Top not stitched

   m3  An empty band cannot be marked within the 131  minor    One record with last set and top y below       ``+test=longref``, ``+test=random``      pass (``+test=longref``,
       pins of a strip.                                        bottom y.                                                                               ``+test=random``)

   m4  A write and a read of the input buffer meet on minor    The read takes the bank and the write waits    ``tb_in_buffer`` (full rate with         pass (``tb_in_buffer``)
       one bank whenever it holds an even number of            one cycle in a holding register (interface     read-side stalls of 1 to 5 cycles)
       words, and the outcome is not stated.                   specification, section 15).

   m5  A lane outline of 125 x 216 um starts at 63.7% minor    Outline derived again from the frozen RTL,     utilization of the placed lane           125 x 247.32 um at 63.0%
       utilization.                                            125 x 247.32 um at 63% (specification,                                                  (run lane-06-outline)
                                                               section 9.1).

   m6  The lane's locked ceiling of 140,000 cells     minor    A lane that synthesizes above 110,000 cells    first synthesis of the lane              55,848 cells at first synthesis,
       lies above the sign-off's reach of about                drops to one heap.                                                                      two heaps kept (run lane-01-place)
       110,000.

   S1  Valid bits left in heap levels 6 to 8 by       serious  Every heap clears its register-file valid bits ``tb_heap`` (clear after a BIST run that pass (``tb_heap``,
       power-up, a core reset or a BIST run join the           after every core reset and BIST run (128       leaves every word valid),                ``+test=resets``,
       next band as stale entries.                             cycles), and ``in_ready`` stays low until all  ``+test=resets`` (a large band, a core   ``+test=tap_bist``)
                                                               lanes are done (change c).                     reset, then a smaller band),
                                                                                                              ``+test=tap_bist`` (traffic after a BIST
                                                                                                              run)

   S2  An array spanning the strips is expanded by    serious  Each lane expands exactly its own columns, and ``+test=crossing``, ``+test=workload``   pass (``+test=crossing``,
       one lane, whose one expander feeds four                 a spanning reference goes to every lane whose                                           ``+test=workload``)
       sorters, so throughput halves.                          strip it reaches (change b).

   S3  The definition fence has no completion signal, serious  Definition loads travel on the reference link  ``+test=fence``                          pass (``+test=fence``)
       and definitions on their own link can pass              in stream order and are written after every
       references.                                             earlier reference has read the cache. The
                                                               ``def_`` link is removed (change a).

   S4  An AHB write addressed during a fabric reset   serious  A flag that the fabric reset does not clear    ``+test=ahb``, ``+test=resets``          pass (``+test=ahb``,
       is accepted and lost with OKAY.                         records the address phase, which gets the                                               ``+test=resets``)
                                                               two-cycle ERROR after release (change d).

   C1  A fabric reset clears the edges while the      serious  The core samples the edges in the first cycle  ``+test=resets`` (fabric reset 0.05 to   pass (``+test=resets``,
       core's synchronized request is still high for           of a synchronized request and uses them only   3.9 ns after the ``CFG_VALID`` write,    ``tb_dealer``)
       one to three core cycles, so a swath can start          if the request is still high four cycles later eight times), ``tb_dealer`` (request cut
       on reset or torn edges.                                 (interface specification, section 7).          off with a swath start queued)

   C2  A band listed in x order gives 3.4 to 3.8      serious  The dealer gives a reference only to the lanes ``+test=workload`` (bands 5 to 7 in x    pass, 2.000, was 2.230
       cycles per trapezoid, because each lane's own           whose strips its columns reach, each lane      order)                                   (``+test=workload``)
       words wait behind the other lanes' words in             queues eight words, and the stepper takes the
       the shared queue.                                       next reference in the cycle the current one
                                                               ends (commit a6db268).

   C3  Every lane spends a cycle on every word, owned serious  The dealer filter of C2. A band holds at most  ``tb_dealer`` (lane filter),             pass (``tb_dealer``,
       or not. Arrays across the swath with                    twice as many words as the previous band has   ``+test=workload``                       ``+test=workload``)
       one-trapezoid cells give 4.0, and single                records on a strip, or at least two pieces a
       placements of two-trapezoid cells in random             word (specification, section 11.2).
       strips 2.5 to 2.6.

   C4  The strips move from band to band together, so serious  No fix, because bands complete across all      ``+test=workload`` (equal strips). A     no fix, condition stated
       a band whose strips differ slows every output.          lanes. Equal strips within a band are a stated generator variant with one strip at 300,
       One strip at 300 pieces and the others at 150           condition, and the host places the edges to    rotating by band, and the others at 150
       give 2.32, random sizes 2.64 to 2.82.                   share each band's load (interface              gave 2.194 (not committed)
                                                               specification, section 6).

   C5  A cell that spans the swath is expanded by the serious  No fix in the design. The host splits such     none                                     not run
       lane that owns its origin, and that lane's one          cells at the strip edges (specification,
       crossbar link carries the parts of all four             section 11.2).
       strips, giving 4.0.

   C6  The stated behaviour of a stalled output is    serious  The interface specification, section 6, states ``+test=backpressure`` (strip 2 held for pass (``+test=backpressure``)
       wrong. Every lane's markers leave in one                the real behaviour.                            8,000 cycles, the others finish one or
       queue, strip 0 first, so one stalled output                                                            two bands, then ``in_ready`` stays low)
       stops the other three within eight bands.

   C7  On a single-slave bus ``ahb_hready`` is        serious  The flag clears once both resets have          ``tb_ahb_regs`` (power-up with the flag  ``tb_ahb_regs`` pass at release
       ``ahb_hreadyout``, which is low through the             overlapped for three fabric cycles, the core   set, or unknown in four states),         1.4; ``+test=ahb`` pass (run
       reset, so the pending flag of change d stays            reset taken from its pin, so ``clk_core`` need ``+test=ahb`` (power-up with             release-1.5)
       unknown after power-up.                                 not run. The clear wins over an address phase. ``clk_core`` stopped)

   C8  ``ahb_hresp`` is not forced low with           minor    Both are low during the reset. The RTL already ``tb_ahb_regs`` (``ahb_hresp`` low       pass (``tb_ahb_regs``,
       ``ahb_hreadyout`` during a fabric reset, which          did so, and a check was added.                 throughout), ``+test=resets``            ``+test=resets``)
       would break the two-cycle ERROR.

   C9  A core reset in the cycles around the          minor    No design change. After a core reset the host  none, a host rule                        not run
       consumption of ``CFG_VALID`` may or may not             reads ``CTRL`` and sets ``CFG_VALID`` again if
       clear it.                                               it is clear (interface specification, section
                                                               7).

   C10 After a fabric reset alone the first overflow  minor    The first snapshot after a fabric reset only   ``tb_ahb_regs``, ``+test=overflow``      pass (``tb_ahb_regs``,
       snapshot is compared with cleared counts and            sets the baseline.                                                                      ``+test=overflow``)
       raises a spurious interrupt.

   C11 BIST mode stays high between two runs, so a    minor    Every run starts with a clear command, which   ``tb_mbist``, ``tb_top``,                pass (``tb_mbist``, ``tb_top``,
       second run reports the fail bits of the first.          clears every fail bit and done flag.           ``+test=tap_bist`` (second run loaded    ``+test=tap_bist``)
                                                                                                              with BIST mode still high)

   C12 BIST mode reaches the core unsynchronized and  minor    BIST mode enters the core through a two-flop   ``tb_top`` (BIST mode reaching the core  pass (``tb_top``)
       drops ``outN_valid`` before its record has              synchronizer, the host idles the ports before  on the second edge at entry and exit)
       moved.                                                  BIST_RUN, and core reset and BIST entry are
                                                               the listed exceptions to the valid rule
                                                               (interface specification, sections 6 and 10).

   C13 In scan shift and capture the tester drives    serious  Both clocks are one waveform in shift and      sign-off slack of the top in shift and   pass (run
       ``clk_core`` and ``clk_fabric`` as one                  capture, and the top's constraints time the    capture at SS and FF                     top-08-signoff, hold
       waveform, but the constraints bounded every             paths between them as synchronous, setup and                                            +24.5 ps SS, +8.5 ps
       path between them as an asynchronous                    hold (``bex_top.sdc``, system clock                                                     FF)
       crossing with no hold check, so chain hops              crossings). The layout's mode keeps that hold
       between core and fabric registers were left             check, so the flow repairs it.
       open to hold races.

   === ============================================== ======== ============================================== ======================================== ==================================

2 Status
========

The Status column gives the result of the last run of each covering test or
run. The twelve testbench runs passed under the sign-off command's lock,
design and bench checks at commit 11d32f0 (17 of 17 bench items,
``bench_cycles_per_trapezoid`` = 2.0). The unit benches and the two Murphi
models passed as given in the unit design notes, and every wrong variant of a
model gave its counterexample. Layout runs are named by their run records. A
test that has not been run is shown as not run.

R8 rests on the routed lane's sign-off slack, whose macro paths are timed
from typical-only views with a 10% derate, so its slack is an estimate. R9
passes: with sources at the bump sites the routed top drops 1.53% (VDD) and
1.66% (VSS) against its 2.0% share (run top-10-pins), with each lane counted
at its own run's 156.4 mW, 126.4 mW of it the macros' Liberty power. The grid
took three steps to get there: a grid sized for that power (5.42% to 2.05%,
run top-09-grid), a solved study that kept the bump plan, and the lane's M6
pins every 2.16 um (runs lane-08-pins and top-10-pins). The lane's own drop
is 0.34% and 0.36% (run lane-08-pins). C4 and C5 have no fix in the design. Their limits
are stated as conditions and host rules in the interface specification,
section 6, and the specification, section 11.2, and C5 has not been measured.

3 Changes against the cases
===========================

The four architecture changes were worked through every case in the table,
and the third reading worked through the changed plan again. Three results
need a note.

Change b at first gave every reference to all four lanes, and every lane
spent a cycle on each word, whether it owned columns of it or not. The
x-ordered case of R4 then depended on how many of its own words a lane could
queue ahead of the others (C2), and arrays with few trapezoids a column on
the cycles spent on other lanes' words (C3). The dealer now computes the x of
a reference's last column from two pipelined 6 x 20 products and gives the
reference only to the lanes whose strips it reaches. Each lane queues eight
words ahead of its stepper, and the stepper takes the next reference in the
cycle in which the current one ends. Definition loads, band ends and swath
starts still go to every lane in stream order, so the fence of change a and
the edge switch of R5 are unchanged. The filter uses the edges of the latest
swath start that the dealer has sent, so every reference meets the same edges
in the dealer and in the cutters. The sustained workload went from 2.230 to
2.000 cycles per trapezoid on every strip, its x-ordered bands included. The
budget behind this is derived in the specification, section 11.2.

Two limits remain, because bands complete across all lanes and each lane has
one link to the crossbar. A band whose strips differ drains at the pace of
its largest strip on every output (C4), and a cell that spans the swath
passes through one lane's link (C5). Both are left to the host, which places
the edges to share each band's load and splits such cells at the strip edges.

The flag of change d had no reset and relied on an idle bus cycle to clear.
On a single-slave bus no such cycle comes while the slave is in reset, so the
flag now clears when both resets overlap, as at power-up (C7).

4 The 1.50 GHz grade
====================

The plan for the 1.50 GHz grade (specification, section 14) was read
twice before its RTL. The first reading gave G1 to G3 (S1 to S3 of the
review beside the requirements), and the second, by a reader who did not
write the plan, read section 14 against the requirements and the budgets
and gave G4 to G17. Its arithmetic checks (the grade, the uncertainty, the
port budgets, the heap budget and the power bars) came out right, and its
simulations found the new skid buffers and the dealer equal to the old at
every port over 400,000 and 300,000 random cycles. The findings, their
fixes and the tests or runs that cover them are listed below.

.. table:: Findings on the 1.50 GHz grade

   ==== ================================================ ======== ================================================ ======================================== ====================================
   ID   Finding                                          Severity Fix                                              Test or run                              Status
   ==== ================================================ ======== ================================================ ======================================== ====================================
   G1   The heap compare path has no room at 667 ps: 326 serious  Budget derived again with the clock term and a   routed lane at 667 ps with the skew      pass, +6.3 ps setup and +7.0 ps hold
        ps remain against 384 ps measured.                        40 ps write clock skew, every endpoint class of  (runs speed-01-paths, speed-02-grade)    at sign-off (run release-1.4)
                                                                  the compare listed (section 14.3)

   G2   One period variable in the constraints moves     serious  ``constraints/grade.json`` written into both     ``make check-grade`` and ``check-grade-  pass, and the bad input fails; sign-
        neither the design files nor the bench, and               SDCs and both design files by                    bad``, sign-off's period figure          off's period 0.667 (run release-1.4)
        rounds the uncertainty to 20.5 ps.                        ``scripts/grade.py``, uncertainty the larger of
                                                                  3% and 21.5 ps

   G3   The fallback for a missed grade cannot be        serious  P from the best attempt's worst slack, timed     not needed: the grade is met             not run
        judged.                                                   again path by path, one full sign-off at P,
                                                                  power per cycle (section 14.5)

   G4   The skew helps only write-pin endpoints; the     serious  Every endpoint class of the compare timed with   routed lane with the skew (run           pass, worst +8.0 ps (level 5 nodes),
        same compare ends at registers on the unskewed            the skew (section 14.3)                          speed-01-paths, build D)                 +9.7 ps (bypass entry)
        clock with 2.6 to 13.5 ps to spare.

   G5   No power budget at 1.50 GHz; frequency alone     serious  Bars and headroom stated (section 14.1); the     sign-off power at 0.667 ns               pass, lane 71.59 mW, block 320.94 mW
        leaves 2.7%, and a skid that loads while empty            load-while-empty skid kept to the crossbar's                                              (run release-1.4)
        everywhere adds switching.                                source registers (``bex_skid_open``)

   G6   The output stage's read select drives 129 mux    serious  Path derived against the 360.5 ps output budget  top timing at 667 ps, output ports       pass, +69.1 ps (run speed-02-grade)
        selects along 252 um, not budgeted.                       (section 14.4)

   G7   667 ps less the worst slack misses paths whose   serious  P grows path by path by the miss over the path's not needed                               not run
        budget moves with the period (lane ports 45%).            share of the period (section 14.5)

   G8   The skewed branch's late derate takes about 3 ps minor    Gain stated as about 37 ps (section 14.3)        tree log, write clocks within -7.8 to    pass (run speed-01-paths)
        of the 40.                                                                                                 +4.6 ps of the target

   G9   Hold growth estimated at 1,700 buffers; at FF    minor    Measured figures stated (section 14.3)           ``make checks`` (hold buffers)           pass, 2.19% (run release-1.4)
        the offset is about 20 ps.

   G10  BIST at speed is shown by BIST-mode timing       minor    BIST mode timed at 667 ps; the bench runs at the sign-off bench and slack in bist mode    pass (run release-1.4)
        alone; some benches run at 714 ps.                        design files' period

   G11  Documents still give 1.40 GHz and 714 ps.        minor    Specification, interface and integration notes   reading of the documents                 done
                                                                  at the grade; the 1.40 GHz integrator's settings
                                                                  in the integration notes

   G12  Section 14 cites runs that have no record.       minor    Run records speed-01-paths and speed-02-grade    the records                              done

   G13  Drop and clock slew not stated for the grade.    minor    Judged by sign-off at 0.667 ns                   sign-off ir and clocks                   pass, slew 28.4 and 23.2 ps, drop
                                                                                                                                                            0.19% and 0.90% (run release-1.4)

   G14  The rows of the path split do not add to the     minor    Each row adds within 0.3 ps of rounding, the     ``scripts/path_split.py``                done
        slack exactly.                                            pessimism column given

   G15  Stale references to section 11.1 and to the      minor    Section 14.3 describes the write gate feed       reading                                  done
        write gate's place in the tree.

   G16  Synthesis does not know the skew and spends SLVT minor    Left as is: build D holds 15.6% SLVT             ``make checks`` (SLVT)                   pass, 15.89% (run release-1.4)
        on the write paths.

   G17  Data outputs change while valid is low.          minor    Interface specification, section 6, says that    bench (data checked only when valid)     pass
                                                                  ``outN_data`` has no meaning then
   ==== ================================================ ======== ================================================ ======================================== ====================================

Beyond these, the bench of release 1.3 checks that a BIST run is not done
when the TAP first reads the done bit, about 1.79 us after the run starts,
whatever the core clock. March C- alone ended 1.73 us after the start at
667 ps, so the bench failed its three BIST runs at the grade while passing
at 714 ps. The run now ends with a second read of the zeros background,
which finds read-disturb faults that a single read passes, and takes 1.90
us at 1.50 GHz and 2.04 us at 1.40 GHz (specification, section 8.2); the
bench passes at both periods.
