..  ---------------------------------------------------------------------
..  top.rst                   Top-level units datasheet
..  ---------------------------------------------------------------------

=================
Top-level units
=================

1 Design
========

The top level surrounds the four lanes with the input buffer, the dealer,
the crossbar, the strip output stage, the AHB-Lite registers, the TAP and the
memory BIST controller. Every unit but the registers and the TAP runs on
``clk_core``. ``bex_ahb_regs`` runs on ``clk_fabric`` and ``bex_tap`` on
``tck``. The lanes are the same four ``bex_lane`` instances ``u_lane0`` to
``u_lane3`` with ``lane_id`` tied to 0 to 3.

Input words enter the input buffer, which keeps the opcode and payload
(bits [255:252] and [135:0]) and writes bits [251:136] as zero. The dealer
takes one word at a time and sends every definition load, array reference,
band end and swath start to all four reference links. Opcode 0 and opcodes
5 to 15 are taken and dropped.

The dealer writes each word once into an 8-word broadcast queue, which keeps
one read pointer per lane. A word leaves the queue when the last lane has
read it, and the queue takes no word while any lane is 8 words behind. Each
lane link then has a skid buffer at the dealer and one beside the lane, so
the lanes can run up to 12 words apart. This slack matters because a lane
with a long reference otherwise stops the others at the next word.

2 Pipeline
==========

The stages of each unit are listed below. Every lane link is registered on
the top side in a ``bex_skid`` that is placed beside the lane's pins, so each
crossing between a lane and the top is register to register.

.. table:: Pipeline stages

   ================= =============================================================== =============
   Unit              Stages                                                          Latency
   ================= =============================================================== =============
   input buffer      pin register, bank write (or holding register), bank read,      3 cycles
                     four-entry output queue
   dealer            decode register, broadcast queue, skid at the dealer, skid      4 cycles
                     beside the lane
   crossbar          skid beside the source lane, two-entry source queue, band hold  4 cycles
                     and round-robin arbiter, skid at the crossbar, skid beside the
                     destination lane
   output stage      skid beside the north pins                                      1 cycle
   AHB-Lite slave    address phase register, read data from the registers            no wait state
   BIST commands     controller register, one register beside each destination       2 cycles
   ================= =============================================================== =============

The latencies are from a transfer at one unit's input to its record being
valid at the unit's output, with no back-pressure.

2.1 Input buffer
----------------

The buffer holds up to 516 words: 512 in the two ``fakeram7_256x256`` banks
(even words in ``u_bank_even``, odd words in ``u_bank_odd``) and 4 in the
output queue. ``in_valid`` and ``in_data`` go only into the pin registers,
and the occupancy counts a word in the cycle after it was taken, so no adder
follows the input delay. ``in_ready`` comes from a register, which must
therefore keep room for the word that may arrive while it is high. It is
high in the next cycle when the words accepted before this cycle and not yet
read from the banks, plus one if that register is high in this cycle, come
to at most 511. A steady stream thus still fills the banks to 512 words, and
an idle input near the top costs at most every second cycle of ``in_ready``.
A read is issued when a word is stored and the output queue, counting the
read in flight, has room. The queue then never refuses read data, so the
read side does not depend on the dealer's ready in the same cycle.

A write and a read meet on one bank when the banks hold an even number of
words. The read takes the bank, and the write waits one cycle in the holding
register. In the next cycle the read moves to the other bank, so the held
write always proceeds, and the word that arrives in that cycle takes its
place in the holding register when it meets the read. The buffer therefore
still takes one word and gives one word each cycle. Only the latency grows,
by one cycle, for as long as the count stays even.

A stall of the dealer reaches the banks only after it has filled the output
queue, which takes three or more cycles at full rate.

2.2 Crossbar
------------

Each source's queue keeps the destination of its items decoded one-hot, and
its head is checked against the open band of that destination.
An item of band b passes when (b - ``xin_open_band``) modulo 4 is 0 or 3, and
otherwise stays at the head of its source's queue, where it stops that
source alone. The open band of each lane reaches the arbiter through two
registers. A late value can only hold an item longer, because the open band
never moves backwards and no item of an older band remains once it has
moved. Each destination grants one source a cycle, round-robin from the one
after the last granted, and replaces bits [132:131] with the source lane.

3 Clock-domain crossings
========================

The crossings and their schemes are listed below. Every synchronizer is a
``bex_sync`` of two flops.

.. table:: Crossings

   ======================= ============= ============================================================
   Signal                  From, to      Scheme
   ======================= ============= ============================================================
   configuration request   fabric, core  four-phase request and acknowledge on levels
   strip edges 1 to 3      fabric, core  quasi-static, locked while ``CFG_VALID`` is set
   configuration           core, fabric  acknowledge level, clears ``CFG_VALID``
   acknowledge
   overflow snapshot       core, fabric  four-phase request and acknowledge, 64-bit snapshot held
                                         while the request is high
   core in reset           core, fabric  level of a core register that the core reset sets and the
                                         end of the heaps' clear after it clears, ORed with the core
                                         reset pin as ``STATUS[8]``
   core reset pin          pin, fabric   ``rst_core_n`` synchronized without reset, for the pending
                                         flag's clear and ``STATUS[8]``
   test mode               tck, all      static, set and cleared by the TAP only
   BIST mode               tck, core     level, synchronized once on ``clk_core`` for every core user
   BIST start              tck, core     level set at Update-IR of BIST_RUN and cleared at Capture-IR
                                         and Test-Logic-Reset, taken in the core together with BIST mode
   BIST done               core, tck     level, synchronized on ``tck``
   BIST fail bits          core, tck     quasi-static once done, captured at Capture-DR
   ======================= ============= ============================================================

The fabric raises its request one cycle after ``CFG_VALID`` is set, and only
while the acknowledge is low. The dealer samples the edges in the first core
cycle in which the synchronized request is high, and it takes a swath start
only once that request has stayed high for three more cycles. A fabric reset
clears the request and the edges on the same fabric edge, and the request
reaches the core two cycles later, so a request that is still high three
cycles after the sample proves that the sampled edges came from the host.
A short request cut off by a fabric reset is therefore never taken. The
dealer raises the acknowledge with the swath start, and the fabric then
clears ``CFG_VALID`` and the request. The acknowledge falls when the
request is seen low.

The core snapshot has no reset, so a core reset cannot change it while the
fabric may be sampling it. The fabric copy of the counts is cleared while
``STATUS[8]`` is set. The first snapshot after a fabric reset only loads
this copy as the baseline, so a count that grew while the fabric was in
reset sets no interrupt.

``STATUS[8]`` is the OR of two synchronized levels. One is a core register
(``core_resetting``) that the synchronized core reset sets and that clears
once the heaps have cleared their valid bits after the reset. The other is
the core reset pin itself, taken into ``clk_fabric`` by the synchronizer of
the pending flag's clear (section 4). The register takes the reset only on
an edge of ``clk_core``, which need not run while the pin is asserted, so the
pin sets ``STATUS[8]`` while it is asserted and the register holds it from
the release until the heaps are clear. The pin counts from ECO level 6
(interface specification, section 16). While ``STATUS[8]`` is set,
``STATUS[3:0]`` reads zero and no snapshot sets the interrupt. BIST mode and
the heap clear after it set neither level, so the fabric copy of the counts
is not cleared over a BIST run, and its end raises no interrupt.

4 Resets
========

Each domain's reset pin is synchronized by its own ``bex_reset_sync``. The
registers of the core and fabric domains use the synchronized reset
synchronously. The two synchronizer flops of each domain, and the TAP's
controller, instruction, mode and ``tdo`` flops, have an asynchronous clear,
so they map to the kit's flop with asynchronous set and reset and stay out
of the scan chains. In test mode ``bex_reset_sync`` passes its pin through,
so the tester controls the resets during scan. The raw pins act at once on
the ports, and the synchronized resets hold them until the release, as
follows.

.. table:: Reset behaviour at the ports

   ============ ====================================================================================
   Reset        Behaviour
   ============ ====================================================================================
   core         ``in_ready`` and every ``outN_valid`` fall with the pin, and the pin and the
                synchronized reset together hold them low until the release, also when the pin rises
                again before the next edge. After the release ``in_ready`` stays low until every
                lane's ``stat_init_done`` is high. The fabric registers and a set ``CFG_VALID`` are
                kept, and a swath start after the release takes that configuration.
   fabric       ``ahb_hreadyout`` falls with the pin and stays low until the release, with
                ``ahb_hresp`` low. A data phase that is pending over the reset, because its address
                phase was taken during the reset or just before it, is answered with the two-cycle
                ERROR in the first two cycles after the release. Otherwise ``ahb_hreadyout`` is high
                in the first cycle after the release.
   TAP          ``trst_n`` clears the controller, the instruction (to IDCODE) and the test, BIST and
                start levels through their asynchronous clear, with ``tck`` stopped or running.
   ============ ====================================================================================

The pending data phase is kept in a flag that the fabric reset does not
clear. Its next value is the accepted address phase (``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]``) or its own value while ``ahb_hready``
is low. The ERROR decision for a pending phase is loaded into the response
registers while the reset is held.

The flag has a synchronous clear while the fabric reset is asserted and the
core reset pin, synchronized on ``clk_fabric`` without a reset, shows the
core in reset, as at power-up. On a single-slave bus ``ahb_hready`` is
``ahb_hreadyout``, which is low through the reset, so without the clear the
flag would keep its unknown power-up value. The clear takes effect once both
resets have overlapped for three fabric cycles, two for the synchronizer and
one for the flag, and it needs no ``clk_core``. It takes precedence over an
address phase in the same cycle, so a transfer accepted while both resets
are asserted is answered OKAY after the release and changes nothing. The
same synchronized pin also sets ``STATUS[8]`` (section 3).

While BIST mode is high, ``in_ready`` and every ``outN_valid`` are low as
well. BIST mode reaches these gates, the lanes and the BIST command
registers through one two-flop ``bex_sync`` on ``clk_core``, so they see a
change of the TAP's level on the second rising edge after it. The BIST
controller synchronizes the mode and the start level in its own
synchronizers, and its start does not depend on which resolves first
(section 6). A record held
in the output stage stays there and is offered again when the mode falls.
``outN_last`` is low whenever ``outN_valid`` is low, so it is known from the
first cycle of a reset.

5 Where requests meet
=====================

The outcomes below are those of the top-level units. The shared cases of the
whole block are in the interface specification.

.. table:: Conflict outcomes

   =========================================== =================================================================
   Case                                        Outcome
   =========================================== =================================================================
   read and write on one input buffer bank     The read wins, the write waits one cycle in the holding register.
   several sources for one destination         Round-robin, one item a cycle, order kept per source.
   item of a band that the destination cannot  Held at the head of its source's queue, other sources go on.
   take
   edge write and ``CFG_VALID`` set            Decided in the address phase. ``CFG_VALID`` set, or set by the
                                               CTRL write whose data phase is in that cycle, gives ERROR.
   word write of a size other than a word,     Two-cycle ERROR, no change.
   or at an unaligned address
   ``CFG_VALID`` set and cleared in one cycle  The clear by the acknowledge wins. A host write of 1 while the
                                               bit is set has no effect.
   overflow growth and ``IRQ_STATUS`` clear    The new growth wins and the bit stays set.
   swath start without ``CFG_VALID``           Waits in the dealer, and every later word waits behind it.
   =========================================== =================================================================

6 Memory BIST
=============

``bex_mbist_ctrl`` starts when it sees the synchronized BIST start level and
BIST mode high together. It sends one command a cycle: a clear, March
C- over addresses 0 to 255 with solid backgrounds, a second read of the
zeros background from 255 to 0, and then the end command.

.. table:: March elements

   ======== ============ =============== ==========
   Element  Order        Operations      Commands
   ======== ============ =============== ==========
   clear                 clear           1
   0        0 to 255     write 0         256
   1        0 to 255     read 0, write 1 512
   2        0 to 255     read 1, write 0 512
   3        255 to 0     read 0, write 1 512
   4        255 to 0     read 1, write 0 512
   5        0 to 255     read 0          256
   6        255 to 0     read 0          256
   end                   end of run      1
   ======== ============ =============== ==========

Collars of macros with fewer than 256 words ignore the higher addresses, so
each macro sees March C- over its own depth. The input buffer reports its
two collars done seven cycles after the end command, which covers the
collar's command register, the macro read, the read data register and the
compare. The controller sets done 32 cycles after the end command at the
earliest, once every lane's ``bist_done`` and the buffer's done are high.
Done and the fail bits stay until BIST mode falls or the next run starts.

The clear command (bits [11:9] zero) takes the place of the idle cycle
between the start and the first write, so a run takes 2,852 cycles from
the start level to done (March C- and a second descending read of the
zeros background, 2,816 commands). Each collar carries the clear down its own
compare pipeline and clears its fail bit four edges after the command, in
command order, so a compare of an earlier read can never set the bit again
after the clear. The lane drops its ``bist_done`` and empties its done delay
line when the clear reaches its collars, and the input buffer drops its
done in the same way. A second run loaded while BIST mode stays high
(BIST_RUN after BIST_STATUS, or BIST_RUN again) therefore reports its own
result only.

A run starts on the rising edge of the mode and the start level seen high
together, so the two levels may resolve a cycle apart when BIST_RUN is
loaded from functional mode. A core reset ends a run with done low. The
controller's synchronizers of the two levels have no reset, and its copy of
the previous value resets high, so levels that are still high after the
release give no rising edge. Only a new BIST_RUN, whose Capture-IR drops the
start level, starts the next run.

7 Test access port
==================

``bex_tap`` runs its controller, the instruction shift stage and the data
shift register on the rising edge of ``tck``. The instruction register's
parallel output and the test mode, BIST mode and BIST start levels change on
the falling edge, in Update-IR, in Test-Logic-Reset, and (for the start
level) in Capture-IR, as IEEE 1149.1 requires. The new instruction is
therefore stable half a period before the next rising edge, where
Capture-DR selects the register from it. No data register has an update
stage, because IDCODE, BYPASS and BIST_STATUS are read only, so Update-DR
changes nothing. ``tdo`` changes on the falling edge in Shift-IR and
Shift-DR.

The falling-edge registers and the controller take ``trst_n`` as an
asynchronous clear. Synthesis maps the falling-edge registers to the
kit's flop with asynchronous set and reset behind an inverted ``tck``,
because the kit's falling-edge flops are kept out of synthesis. The done
level from the core passes a two-flop ``bex_sync`` on ``tck`` before
Capture-DR takes it.

8 Verification
==============

The unit testbenches in ``tb/unit/top`` (``run_top_units.sh``) were run in
Verilator 5.046 (binary with timing) and in the simulator in four states,
with the results below. ``bex_top`` with the real lanes elaborates and
passes lint with only unused-input warnings (``ahb_hburst``, ``ahb_hprot``
and unused data bits).

.. table:: Unit testbench results

   ================== ================================================================== ======
   Testbench          Cases                                                              Result
   ================== ================================================================== ======
   ``tb_in_buffer``   full rate with dealer stalls of 1 to 5 cycles (no lost cycle, a    pass
                      held write in every cycle after stalls of 3 and 4), capacity of
                      516 words, refill to 516 words with gaps in the input, 3,000
                      cycles of random traffic, raw reset
   ``tb_dealer``      broadcast under random back-pressure, ignored opcodes, swath start pass
                      waiting for ``CFG_VALID``, fabric reset cutting a request off with
                      a swath start queued, core reset with a valid configuration
   ``tb_crossbar``    straight paths at one item a cycle, four sources into one          pass
                      destination (200 items each), a long band on one source with two
                      empty bands following (band hold engaged), 24 random bands with
                      back-pressure
   ``tb_ahb_regs``    power-up on a single-slave bus with the pending flag set (or       pass
                      unknown in four states), register map, size, alignment and lock
                      errors, CTRL write followed by an edge write, snapshot and
                      interrupt, core reset, address phase during a fabric reset with
                      ``ahb_hresp`` low throughout, fabric reset in the first ERROR
                      cycle, both resets over a pending phase, no interrupt from the
                      first snapshot after a fabric reset, access in the first cycle
                      after the release
   ``tb_tap``         trst_n with ``tck`` stopped from set modes, instruction load from  pass
                      the first edge after trst_n, instruction and modes unchanged at
                      the rising edge into Update-IR and updated at the falling edge,
                      IDCODE, BYPASS, BIST_RUN, BIST_STATUS
   ``tb_mbist``       exact command sequence (2,818 commands), done 2,852 cycles after   pass
                      the start level, fault injected in the odd bank, then a clean run
                      and a run with a fault in the even bank, both in BIST mode, no
                      restart after a core reset with the start level held high, and a
                      start with the start level a cycle ahead of the mode
   ``tb_top``         real lanes: input opening after the lanes' clear, no unknown       fail
                      control output after reset, swath start with the edges, two bands
                      checked record by record, core reset between edges, ``STATUS[8]``,
                      scan ports, BIST mode reaching the core on the second edge at
                      entry and exit, BIST through the TAP with every collar, a second
                      run in BIST mode with one word of lane 1's cache spoiled, lane and
                      buffer done dropped by its clear, a third clean run, IDCODE
   ================== ================================================================== ======

``tb_top`` fails one check alone: it expects the IDCODE of release 1.0
(``0x10BE0001``), and the revision has moved with every release since 1.2.
The bench is locked, so the check stays a listed miss; every other check of
it passes (release 1.4's RTL, this session of ``run_top_units.sh``).

The lane benches (``run_lane_units.sh``, seeds 1 to 3, 64 runs) and the
sorter's ``tb_heap`` and ``tb_sorter`` pass with the collar's clear. Of the
block testbench's runs, ``ahb``, ``resets`` and ``tap_bist`` pass in
Verilator and in four states with these units. Its ``overflow`` run fails,
because it reads ``STATUS[8]`` as set 20 core cycles after a core reset,
while the heaps are still clearing.

The block's own testbench, run in Verilator against this RTL with seed 1,
passed 11 of its 12 runs. The sustained workload failed its throughput
check with 2.290 cycles per trapezoid on strip 0 against the 2.0 target,
while strips 2 and 3 ran at 2.000. The lanes' slack on the reference links
was varied for this run, with the results below.

.. table:: Sustained workload against reference link slack

   ====================================== ================== ===============
   Words between the fastest and slowest  Strip 0 (cycles     Worst other
   lane                                   per trapezoid)      strip
   ====================================== ================== ===============
   4 (two skids a lane)                   2.500              2.170
   12 (8-word broadcast queue, adopted)   2.290              2.089
   18 (eight skids a lane)                2.290              2.089
   66 (thirty-two skids a lane)           2.290              2.089
   ====================================== ================== ===============

More slack gains nothing past 12 words. The rest of the gap on strip 0
comes from the band window. Strip 0 has the smallest bands of the case,
and it can fill band b+2 only when every source has sent its band b+2
markers, which waits for the strip with the largest band b to drain.

8.1 Trial synthesis
-------------------

Each unit was synthesized alone at the SS corner with RVT cells and a
714 ps core clock (1.25 ns for the registers, 20 ns for the TAP), with
the results below. The slack is an estimate with wires and clock tree.

.. table:: Trial synthesis per unit

   =================== ======= ========== ============
   Unit                Cells   Registers  Slack (ps)
   =================== ======= ========== ============
   ``bex_crossbar``    12,004  4,328      +3
   ``bex_dealer``      9,025   2,475      -2
   ``bex_in_buffer``   3,976   912        +2
   ``bex_out_stage``   3,169   1,040      +2
   ``bex_ahb_regs``    718     151        +5
   ``bex_status_snap`` 331     131        +80
   ``bex_tap``         297     89         +6
   ``bex_mbist_ctrl``  178     38         +7
   =================== ======= ========== ============

The synthesis trades spare time for area, so the slack at 714 ps says
little about the margin. At a 600 ps clock the crossbar's worst path came
to 628 ps (from the open band register through the band hold and the
arbiter to the crossbar skid) and the dealer's to 629 ps (the broadcast
queue's full flag), so each has about 85 ps in hand at 714 ps. The
dealer's -2 ps at 714 ps ends at its input ready, which was given a 100 ps
output delay alone and drives only the input buffer's queue pointers in
place.

The TAP with its falling-edge instruction register, the AHB-Lite slave with
the cleared pending flag and the interrupt baseline, and the BIST controller
with the clear command were synthesized again alone, with RVT cells at the
slow corner, the clock constraint only and no port delays. They came to 306,
712 and 176 cells (89, 152 and 38 registers), and each met its clock.

With the four reference link skids beside the lanes (about 1,800 cells)
the top comes to about 31,500 cells, above the 20,000 of the
specification's estimate and below its locked ceiling of twice that.
