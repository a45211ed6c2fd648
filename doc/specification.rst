..  ---------------------------------------------------------------------
..  specification.rst         Design, floorplan, clocking, test and budgets
..  ---------------------------------------------------------------------

=============================
Grazingland-BEX specification
=============================

1 Design
========

Grazingland-BEX is the band expander and sorter of the reticle-inspection
renderer. It expands the host's per-band reference lists into trapezoids and
returns them on four 128-bit strip outputs in scanline order, band by band.
Each strip output sends one trapezoid every two cycles of the 1.40 GHz core
clock. The ports, records, registers and ordering rules are given in the
interface specification. This document describes how the design meets them
on ASAP7.

The block is hardened as two levels. ``bex_lane`` is one partition, placed
four times as ``u_lane0`` to ``u_lane3``. ``bex_top`` holds the input buffer,
the dealer, the crossbar, the output stage, control and test, and the four
lane instances.

Data flows in one direction. The host writes 256-bit words into the input
buffer. The dealer decodes each word and passes it, in stream order, to all
four lanes on their reference links. Every lane writes definition loads into
its own definition cache. It steps every array reference through the
placements whose column origin lies in its own strip and through the cell's
trapezoids, applies the orientation, re-splits quarter turns, cuts the result
at the three strip edges and sends each piece to the crossbar, tagged with its
strip and band number. The crossbar returns each piece to the lane that owns
its strip. That lane inserts the piece into the heap of its band while its
other heap drains the previous band onto the lane's strip output.

Because each lane expands only its own columns, an array that spans several
strips is expanded by several lanes at once. Most pieces then take the path
from a lane's cutter back to its own sorter, and the crossbar carries only
the parts of trapezoids that reach across a strip edge.

2 Units and pipeline
====================

The units below are the module boundaries. Stage counts are estimates at the
714 ps period and are revised from the first synthesis.

.. table:: Units

   ===================== ===== ========================================================== ========
   Unit                  Level Function                                                   Stages
   ===================== ===== ========================================================== ========
   ``bex_in_buffer``     top   512-word FIFO in two single-port 256x256 macros, even and  3
                               odd words banked so that one write and one read proceed
                               every cycle
   ``bex_dealer``        top   word decode, swath start held until ``CFG_VALID``, every   2
                               word to all four reference links
   ``bex_crossbar``      top   4x4, one item a cycle per source and destination,          3
                               round-robin per destination, band hold per source, skid
                               buffers at both ends of every lane link
   ``bex_out_stage``     top   strip output registers beside the north pins               1
   ``bex_ahb_regs``      top   AHB-Lite slave, configuration, status, interrupt           2
   ``bex_tap``           top   IEEE 1149.1 TAP on ``tck``
   ``bex_mbist_ctrl``    top   March C- controller for all 70 macros at the core clock
   ``bex_stepper``       lane  own columns of each reference, placements times            2
                               trapezoids, one trapezoid a cycle, reads the cache
   ``bex_def_cache``     lane  256x128 definition cache, loads and reads on one port      1
   ``bex_orient``        lane  eight Manhattan orientations, quarter turns re-split       3
                               into up to three
   ``bex_strip_cut``     lane  cut at strip edges, strip and band tags, band-end markers  3
   ``bex_sorter``        lane  band control, two heaps, payload read, output              2
   ``bex_heap``          lane  one 511-entry min-heap                                     9 levels
   ===================== ===== ========================================================== ========

Every macro, clock gate, synchronizer and lockup latch sits behind a wrapper
(``bex_sram_sp``, ``bex_sram_rf``, ``bex_clock_gate``, ``bex_sync``,
``bex_reset_sync``, ``bex_lockup``). The design notes of each unit give its
stages, hazards and their resolution.

2.1 Reference links
-------------------

The dealer holds each decoded word and offers it to the four lane links at
once. It takes the next word when all four link queues have room, so the four
links carry one stream in one order. Words with opcode 0 or an unlisted
opcode end in the dealer. A swath start waits in the dealer until
``CFG_VALID`` has crossed into the core domain with the edges, and leaves with
edges 1 to 3 in its payload (the interface specification, sections 7 and 12).

Each lane knows its strip from its ``lane_id`` input, which the top ties to
the instance number. It expands exactly the columns of a reference whose
origin x lies in that strip (the interface specification, section 5.1). The
origin moves by one column pitch from column to column, so a lane's own
columns form one unbroken run. Every lane sees every reference, so the cycles
that a lane spends on columns outside its strip hold back the other lanes
(section 11.2).

Definition loads travel on the same link as references. A lane writes a load
into its cache only after every earlier reference has finished reading the
cache, so a reference reads exactly the definitions that precede it in the
stream. Loads and reads share the cache's one port, and a load that waits
stalls the lane's link behind it. The ordering needs no signal between lanes
or back to the dealer.

3 Heap
======

3.1 Operation
-------------

A lane has two heaps (section 13). A heap either fills or drains, never both.
While one heap fills with band b, the other drains band b-1. An insert enters
every cycle and a pop every second cycle, and each moves down one level a
cycle. Filling at twice the drain rate lets the next band finish filling while
the current one drains, so the output does not pause at a band switch.

An insert follows the path from the root to the next free slot, which the fill
count gives before the insert starts. At each level it compares its key with
the node on the path, keeps the smaller there and carries the larger down.
Because the path is known in advance, the node ahead is read a cycle early.

A pop takes the root and sinks the hole that it leaves. At level k the hole
holds a node index. In its one cycle the level compares the two children of
that node, read as one sibling pair from level k+1, writes the smaller valid
child into the hole, and presents the read address of that child's own pair at
level k+2. The hole compares above every key, so the three-way minimum of the
compare-and-replace reduces to the smaller valid child. The hole ends at a
leaf, where its valid bit is cleared. Nothing moves up from the bottom of the
heap, so every dependency between operations runs forward to later levels. A
heap drains only after it has filled, so a pop never meets an insert.

An entry is 42 bits wide and holds the 32-bit key, a 9-bit payload slot and a
valid bit. The payload record is written at the slot numbered by the fill
count and read when its entry leaves the root. The pop count closes the band.
A heap is reported free to the crossbar (through ``xin_open_band``) as soon as
its last pop has entered, not when it leaves.

3.2 Bypass
----------

An operation writes a level on the same edge on which the operation behind it
reads that level. A bypass register then holds the freshly written entry and
its address. The next operation compares the macro's read data and the bypass
entry side by side, and an address match, registered a cycle early for both
candidates, picks the result. No mux or comparator lies in series ahead of
the comparisons. The heap never uses register-file read data from a cycle in
which the same address is written. The project's register-file models
return the word held before the edge in that case, but the heap does not rely
on it.

The compare-and-replace of one level fits in one cycle. Its path is the pair
read (macro clock to output, or the pair mux of a flop level), the
comparisons, the decision, the 42-bit winner select, the collar mux and the
macro's write-data and read-address pins. The collar's BIST data may merge
into the winner select. The budget of this path is derived in section 11.1.

3.3 Storage
-----------

The storage of one heap is listed below. A register-file level keeps left
siblings in one macro and right siblings in the other, so a pair is read in
one access.

.. table:: Storage of one heap

   ========= ======= ===============================================
   Levels    Entries Storage
   ========= ======= ===============================================
   0 to 5    63      flops, one clock gate a level
   6         64      two ``fakeregfile_32x46``, left and right siblings
   7         128     two ``fakeregfile_64x64``
   8         256     two ``fakeregfile_128x64``
   payload   511     two ``fakeram_256x128``
   ========= ======= ===============================================

3.4 Clearing after reset and BIST
---------------------------------

The flop levels clear on reset. The register-file levels hold arbitrary
contents after power-up and the BIST backgrounds after a BIST run, and a
stale valid bit there would join a band. After every core reset, and when BIST
mode falls at the end of a BIST run, every heap therefore writes an invalid
entry to every address of its register-file levels. This takes 128 cycles,
the depth of the level 8 macros, with all six macros written in parallel. A
lane raises ``stat_init_done`` when both heaps have finished, and ``in_ready``
stays low until all four lanes have raised it. Payload macros need no clearing
because a slot is read only through a valid entry.

4 Band protocol
===============

Pieces and markers carry the band number modulo 4. After its last piece of
band b, each lane's cutter sends one band-end marker of band b to every
destination. A destination keeps one marker flag per source and band, so band
b is complete only when all four sources have sent their marker. It drains
band b only after band b-1 has drained. Each destination reports through
``xin_open_band`` the newest band that it can take, and the crossbar holds
every item of a later band, pieces and markers alike, at the head of its
source's queue ahead of the arbiter. A held item stops only its own source.
The exact rules are those of the interface specification, section 13.

No wait is circular. Each source sends its band-b markers before any item of
band b+1, so a destination's band b completes once every source has finished
band b. A drained band always frees its heap and opens the next band.
Counting by band number matters for a long last reference on one lane
followed by two empty bands, in which the other lanes send their band b+2
markers before band b is complete.

4.1 Model checking
------------------

The band protocol and the heap's level pipeline are model-checked in Murphi
before their RTL. The band protocol model covers the messages between cutters,
crossbar and sorters with two sources, one destination and three bands, one
long and two empty, and treats any message that a state does not expect as an
error. The heap pipeline model follows one heap cycle by cycle at three
levels, with back-to-back inserts, pops two cycles apart, the same-edge
bypasses and the switches from fill to drain and back. Both check order, data
and deadlock. Their scope, what they leave out and their results are given in
the model notes. Each counterexample becomes a testbench case.

5 Memories
==========

The 70 macros are the kit's. They are listed below with their counts.

.. table:: Macros

   ======================= ============= ========= ================ === ==== ===== ========================
   Macro                   Size (um)     Area      Ports            Top Lane Total Use
                                         (um2)
   ======================= ============= ========= ================ === ==== ===== ========================
   ``fakeram7_256x256``    33.25 x 84.00 2,793.0   one read/write   2   0    2     input buffer banks
   ``fakeram_256x128``     16.72 x 84.00 1,404.5   one read/write   0   5    20    cache 1, payload 4
   ``fakeregfile_32x46``   6.08 x 16.80  102.1     one read, one    0   4    16    heap level 6
                                                   write
   ``fakeregfile_64x64``   8.36 x 28.00  234.1     one read, one    0   4    16    heap level 7
                                                   write
   ``fakeregfile_128x64``  8.36 x 33.60  280.9     one read, one    0   4    16    heap level 8
                                                   write
   ======================= ============= ========= ================ === ==== ===== ========================

Of the 70, 22 have 256 words (2 in the top and 5 in each lane) and 48 are
smaller (12 in each lane). A lane holds 17 macros with 9,491 um2 of area.

The kit gives these macros a typical Liberty view alone (0.7 V, 25 C), with
218 ps from clock to output and 50 ps of setup and hold on its inputs. No slow
or fast view exists. Every arc of a macro therefore carries a 10% derate in
every corner and mode, giving 240 ps from clock to output and 55 ps of setup,
and every figure that rests on a macro path is an estimate. The fakeram inputs
keep their 50 ps hold requirement at the fast corner, so room is left for
delay cells at their pin edges.

The kit's simulation models are not used. They OR the write data into the
stored word, and the 64x64 and 128x64 register-file models carry the
single-port pins of the RAMs instead of the read and write ports of their
LEF. The project writes its own models with the LEF's pin names, registered
read data and overwriting writes. The register-file wrappers hold the write
mask at all ones and drive the read and write clocks from ``clk_core``.

Macro pins and supply stripes are on M4. A macro is therefore placed R0, MY,
MX or R180 and never turned by 90 degrees, although the LEF allows it. The
signal pins lie on the macro's west edge in R0.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The three clocks are asynchronous to each other. Setup uncertainty is 3% of
the period and hold uncertainty 8 ps. The core frequency is the sensor's
22.4 Gpixel/s divided by 16 pixels a cycle.

.. table:: Clocks

   ============== ========= ========= ============ ===================== =========================
   Clock          Frequency Period    Setup        Shift and capture     Domain
                                      uncertainty
   ============== ========= ========= ============ ===================== =========================
   ``clk_core``   1.40 GHz  714 ps    21.4 ps      200 MHz, 5 ns, 150 ps lanes, input buffer,
                                                                         dealer, crossbar, output
                                                                         stage, MBIST
   ``clk_fabric`` 800 MHz   1.25 ns   37.5 ps      200 MHz, 5 ns, 150 ps AHB-Lite slave and
                                                                         registers
   ``tck``        50 MHz    20 ns     600 ps       unchanged             TAP
   ============== ========= ========= ============ ===================== =========================

Signals cross between the domains only at the points listed below.

.. table:: Clock-domain crossings

   =============================== ============== =====================================================
   Signal                          From, to       Method
   =============================== ============== =====================================================
   strip edges, ``CFG_VALID``      fabric, core   request through ``bex_sync``, edges held static and
                                                  sampled into core shadow registers for the swath start
   ``CFG_VALID`` clear             core, fabric   acknowledge through ``bex_sync``
   overflow counts, core in reset  core, fabric   snapshot under a synchronized request and acknowledge
   test mode, BIST mode            tck, core      static during test
   BIST start and done             tck, core      two-flop synchronizers
   =============================== ============== =====================================================

6.2 Resets
----------

Each domain has its own reset pin. What a reset of one domain alone does at
the ports is given in the interface specification, section 9, and the
implementation is summarized below.

.. table:: Resets

   ================ ====== ===================================================================
   Pin              Domain Implementation
   ================ ====== ===================================================================
   ``rst_core_n``   core   Asserted asynchronously and released by ``bex_reset_sync`` on
                           the second rising edge of ``clk_core``. Lanes receive the
                           synchronized reset as ``rst_n``.
   ``rst_fabric_n`` fabric Asserted asynchronously and released by ``bex_reset_sync`` on
                           the second rising edge of ``clk_fabric``.
   ``trst_n``       TAP    Clears the TAP controller, instruction and mode registers directly,
                           whether ``tck`` runs or not. Recovery and removal are timed
                           against ``tck``.
   ================ ====== ===================================================================

Registers take the synchronized reset synchronously so that every register
maps to a scan flop (the kit's scan flop has no asynchronous reset). The
asynchronously asserted reset also forces the domain's ready and valid
outputs low at once, so that a reset asserted between clock edges never leaves
``in_ready``, an ``outN_valid`` or ``ahb_hreadyout`` high at the next edge. In
test mode ``bex_reset_sync`` passes the reset pin straight through, so scan
controls the reset. The TAP registers stay out of the scan chains.

After a core reset the heaps clear their register-file levels (section 3.4)
before ``in_ready`` rises.

During a fabric reset ``ahb_hreadyout`` is low. The bus itself keeps running,
so it can accept an address phase to this slave while the slave is in reset.
Such an address phase is recorded in a flag that the fabric reset does not
clear, and after the release the slave answers it with the two-cycle ERROR
response. The flag has no reset. Every cycle it records whether an address
phase to this slave is waiting for its data phase, so it clears in the first
cycle in which ``ahb_hready`` is high without a new address phase, and it is
never left unknown after power-up.

6.3 Modes
---------

The sign-off modes and their case analysis are listed below.

.. table:: Modes

   =========== ====================================== =========================================
   Mode        Clocks                                 Held by case analysis
   =========== ====================================== =========================================
   ``func``    core 714 ps, fabric 1.25 ns, tck 20 ns test mode 0, BIST mode 0, ``scan_en`` 0
   ``shift``   core 5 ns, fabric 5 ns, tck 20 ns      test mode 1, ``scan_en`` 1
   ``capture`` core 5 ns, fabric 5 ns, tck 20 ns      test mode 1, ``scan_en`` 0
   ``bist``    core 714 ps, fabric 1.25 ns, tck 20 ns BIST mode 1, test mode 0, ``scan_en`` 0
   =========== ====================================== =========================================

7 Levels and ports
==================

7.1 Top
-------

The top's pins are grouped by interface as follows. The budget is the external
delay given to the chip, measured from the clock at the pin. The full list is
in the interface specification, section 2.

.. table:: Top pin groups

   ====================== ===== ==== ================================================== ==============
   Group                  Edge  Pins Signals                                            External delay
   ====================== ===== ==== ================================================== ==============
   ``in_``                north 258  ``in_valid``, ``in_ready``, ``in_data[255:0]``     320 ps
   ``out0_`` to ``out3_`` north 524  ``outN_valid``, ``outN_ready``, ``outN_last``,     285 ps
                                     ``outN_data[127:0]``
   ``ahb_``, ``irq``      south 94   AHB-Lite slave and interrupt                       560 ps
   TAP                    south 5    ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``     10 ns
   ``scan_``              south 121  ``scan_en``, ``scan_in[59:0]``, ``scan_out[59:0]`` 2.5 ns
   clocks, resets         south 4    ``clk_core``, ``clk_fabric``, ``rst_core_n``,      asynchronous
                                     ``rst_fabric_n``
   ====================== ===== ==== ================================================== ==============

The pins total 1,006, of which 782 are on the north edge. The input bits come
first from the west. The strip outputs follow, interleaved strip by strip in
the rasterizer's order. The four valids come first, then the four readies and
the four lasts, and then the data bits (``out0_data[0]``, ``out1_data[0]``,
``out2_data[0]``, ``out3_data[0]``, ``out0_data[1]`` and so on). The project
writes this order, with each pin's position and layer, to
``flow/top/north_pins.txt``, which pin placement reads and which ships with
the views. After the external delay and the setup uncertainty, an input leaves
714 - 320 - 21 = 373 ps to its first register and an output leaves
714 - 285 - 21 = 408 ps from its last register.

7.2 Lane
--------

The lane's ports are grouped the same way. The full list is in the interface
specification, section 12.

.. table:: Lane port groups

   ================= ====== ===== ========================================================================
   Group             Edge   Pins  Signals
   ================= ====== ===== ========================================================================
   ``ref_``          north  142   ``ref_valid``, ``ref_ready``, ``ref_data[139:0]`` (definition loads,
                                  references, swath starts with edges, band ends)
   ``xout_``         north  135   ``xout_valid``, ``xout_ready``, ``xout_data[132:0]``
   ``xin_``          north  137   ``xin_valid``, ``xin_ready``, ``xin_data[132:0]``,
                                  ``xin_open_band[1:0]``
   ``trap_``         north  131   ``trap_valid``, ``trap_ready``, ``trap_last``, ``trap_data[127:0]``
   ``stat_``         south  17    ``stat_overflow_count[15:0]``, ``stat_init_done``
   ``bist_``         south  32    ``bist_mode``, ``bist_cmd_valid``, ``bist_cmd[11:0]``,
                                  ``bist_fail[16:0]``, ``bist_done``
   ``scan_``         south  32    ``scan_en``, ``scan_test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
   clock, reset, ID  south  4     ``clk_core``, ``rst_n``, ``lane_id[1:0]``
   ================= ====== ===== ========================================================================

The lane has 630 pins, 545 of them on its north edge. At 0.192 um (four M5
tracks) those take 105 um of the 125 um edge.

The lane's fail bits are assigned as follows. Bit 0 is the definition cache.
Bits 1 to 4 are the payload macros (heap 0 low, heap 0 high, heap 1 low,
heap 1 high). Bit 5 + 6h + 2(l - 6) + s is the register file of heap h at
level l, with s = 0 for the left siblings and 1 for the right.

Every lane data port is registered within 20 um of its pin inside the lane,
and the top registers each lane link within 20 um on its side, so each
crossing runs from register to register. The lane's constraints give the top
55% of the period on every data port (393 ps), which leaves the lane
714 - 393 - 21 = 300 ps from pin to register. Flat timing across the hierarchy
confirms the split.

8 Test
======

8.1 Scan
--------

There are 60 scan chains, 15 through each lane. Chain i runs from
``scan_in[i]`` through a share of the top's flops into lane chain i mod 15 of
lane i div 15, and back out through another share of the top's flops to
``scan_out[i]``. The top's flops are divided so that all 60 chains lie within
2% of the longest, and the lane's 15 chains are equal to one flop. Chains are
stitched by location after the first global placement, so their lengths and
order come from the layout and are given in the integration notes of each
release.

A lockup latch (``bex_lockup``, on the launching clock) stands at every lane
port that a chain crosses and at every change of clock domain. No hop between
consecutive scan cells exceeds 60 um, except one that starts or ends at a
partition port (a lane port or a pin of the top). The lockup latches at lane
ports must hold in shift at the fast corner, across the skew between the
top's clock tree and the lane's.

ASAP7's scan flop has only an inverted output and no asynchronous reset,
which suits the synchronous resets of section 6.2. Clock gates are the kit's
ICG behind ``bex_clock_gate``, with the test enable from ``scan_en``. The TAP
selects test mode with SCAN_MODE. The TAP controller and its mode register
stay out of the chains because they hold the test mode during shift. Shift
runs at up to 200 MHz on both ``clk_core`` and ``clk_fabric``.

8.2 Memory BIST
---------------

The MBIST controller in the south band drives a pipelined command bus to each
lane's ``bist_`` ports and to the input buffer in the west column. Each collar
muxes its macro's inputs, compares read data with the background at speed and
keeps a sticky fail bit. The controller runs March C- over every macro's own
depth and width with solid backgrounds, one command a cycle at 1.40 GHz. A
collar ignores commands whose address lies beyond its macro's depth, so all
70 macros are tested in one pass. March C- takes 10 operations a word, or
2,560 cycles for 256 words, within the 3,000 cycles of the interface
specification, section 10. The command format is given in section 14 of that
document.

8.3 Test access port
--------------------

The TAP follows IEEE 1149.1 on ``tck`` with ``trst_n``. Its instructions are
BYPASS, IDCODE, SCAN_MODE, BIST_RUN and BIST_STATUS, which reads the 70 fail
bits and done, with the codes and register layout of the interface
specification, section 10. The boundary register belongs to the chip's pad
ring, outside this block. Scan shift through every chain and the BIST run are
simulated on the final netlists of both levels.

9 Floorplan
===========

9.1 Lane outline
----------------

The first floorplan comes from the estimates below and is redone from the
first synthesis. The average cell area of 0.11 um2 is an estimate for the
kit's cells with scan flops.

.. table:: Lane outline

   ====================================== ============== ==========
   Item                                   Working        Area (um2)
   ====================================== ============== ==========
   cells                                  70,000 x 0.11  7,700
   ``fakeram_256x128``                    5 x 1,404.5    7,022
   ``fakeregfile_32x46``                  4 x 102.1      409
   ``fakeregfile_64x64``                  4 x 234.1      936
   ``fakeregfile_128x64``                 4 x 280.9      1,124
   cells and macros                                      17,191
   needed at 63% utilization              17,191 / 0.63  27,287
   outline 125 x 219 um                                  27,375
   ====================================== ============== ==========

The outline starts at 17,191 / 27,375 = 62.8% utilization. The height holds
two payload macros stacked (168 um) with room for the register files of a heap
below the heap's flop levels.

Inside a lane the expander and the cache sit in the north centre. Heap 0 fills
the west half and heap 1 the east half, each as a column from its root near
the north edge to its register files in the south. Each heap's payload macros
stand on the lane's outer edge with their pins facing the heap, so heap 0's
are placed MY and heap 1's R0. Every lane port lies on its north or south
edge.

9.2 Die
-------

The regions are placed as follows, in a die of 585 x 291 um (2.01 to 1,
0.170 mm2).

.. table:: Regions

   ============ =========================== ========== =========================================
   Region       x (um)                      y (um)     Contents
   ============ =========================== ========== =========================================
   south band   0 to 585                    0 to 12    AHB slave and registers, TAP, MBIST
                                                       controller, reset synchronizers, scan
                                                       heads and tails
   west column  0 to 45                     12 to 231  both 256x256 macros stacked, placed MY
                                                       with pins east, input buffer control,
                                                       dealer
   lane i       50 + 135i to 175 + 135i     12 to 231  one lane, all four R0
   channels     175 + 135i to 185 + 135i    12 to 231  clock trunk, control to the north band,
                                                       repeaters (i = 0 to 2)
   north band   0 to 585                    231 to 291 reference link registers, lane link skid
                                                       buffers, crossbar centred at x = 315,
                                                       output stage
   ============ =========================== ========== =========================================

The width is 45 for the west column, 5 to the first lane, four lanes of 125,
three channels of 10 and 5 at the east edge, 585 um in all. The height is 12
for the south band, 219 for the lanes and 60 for the north band, 291 um in
all. The channels stay within the 12 um limit. The top's 20,000 cells need
about 2,200 um2 beside 5,586 um2 of macros, against 60,735 um2 of die outside
the lanes, so the top is sized by its wiring, not by its cells.

The lanes route to M6 and M8 carries power alone, so the top has no
horizontal signal layer over a lane. All of the top's east-west wiring runs in
the north and south bands, which sets the north band's height (section 9.4).

9.3 North edge
--------------

The strip output stretch is centred on the crossbar, because the crossbar is
the one place where all four lanes' links meet with the least wire. The pins
of the north edge are placed as follows.

.. table:: North edge

   ============== ===== ========= ========== ======================
   Group          Pins  Pitch     Length     x (um)
   ============== ===== ========= ========== ======================
   input          258   0.24 um   61.7 um    4.0 to 65.7
   strip outputs  524   0.48 um   251.0 um   189.5 to 440.5
   ============== ===== ========= ========== ======================

All north pins are on M5, whose tracks are 0.048 um apart. The input pins take
every fifth track over the west end, above the input buffer, and the strip
outputs every tenth track, centred at x = 315. Each length is the pin count
less one, times the pitch.

9.4 North band height
---------------------

The north band is 60 um high so that its horizontal tracks carry the wires
that cross its busiest cut, just west of the crossbar at x = 300. The wires
that cross that cut are estimated below.

.. table:: Wires across x = 300 in the north band

   ========================================== ================= =====
   Wires                                      Working           Count
   ========================================== ================= =====
   reference links to lanes 2 and 3           2 x 142           284
   ``xout`` links of lanes 0 and 1            2 x 135           270
   ``xin`` links of lanes 0 and 1             2 x 137           274
   strip outputs crossing the pin stretch     4 x 131 x 0.5     262
   total                                                        1,090
   ========================================== ================= =====

The band has 60 / 0.048 = 1,250 M4 tracks and 60 / 0.064 = 937 M6 tracks,
2,187 in all. The M6 power straps (two of 0.288 um with 0.128 um between them,
every 8.64 um) take about 8% of M6, which leaves 2,112. With 80% of those
usable for routing, about 1,690 remain, so the cut is filled to 65%. The
demand alone would need about 39 um. The rest leaves room for the vertical
escapes from the lanes' north pins and for the crossbar, skid buffers and
output stage. The figure is checked at the first global route of the top.

10 Power
========

The lane's grid has M1 and M2 followpins, M5 vertical and M6 horizontal
straps, and its supply pins on M6. M5 straps cross every macro to reach its M4
stripes. The top repeats that grid in its own regions, runs M7 straps over
everything, joins the lanes' M6 pins through macro grids, and adds M8 and M9
straps for power alone. Each rail's bumps stand on their own 50 um grid, the
VSS grid offset by 25 um in x and in y from the VDD grid. With the VDD grid
starting at (25, 25) um and the VSS grid at (50, 50) um, and every 16 um pad
inside the die, the die holds 12 x 6 = 72 VDD bumps and 11 x 5 = 55 VSS
bumps. No point inside the grid lies more than 35 um (25 um times the square
root of 2) from a bump of either rail. The M9 straps of each rail are 10 um
apart, so every pad covers two straps of its own rail. Sign-off feeds each bump as source points on the M9
straps under its 16 um pad.

The static drop limit of the requirements is 3% per rail at 1.25 times the
sustained all-lanes workload. Static drop scales with current, so the two
levels share 3 / 1.25 = 2.4% at the workload's power. The drops of the two
levels add, and the limit is shared out between them as follows.

.. table:: Static drop at the slow corner (0.63 V)

   ======================================= ====== ========
   Item                                    Share  Drop
   ======================================= ====== ========
   limit at 1.25 times the workload        3.0%   18.9 mV
   limit at the workload                   2.4%   15.1 mV
   lane, from its M6 pins                  0.4%   2.5 mV
   top, from the bumps to the lane pins    2.0%   12.6 mV
   ======================================= ====== ========

The top takes the larger share because the thin M9 and the bump spacing
dominate. A lane fed over its own M6 pins is expected to drop about 0.2%, an
estimate that the first routed lane checks. Power is taken at the slow corner,
where the targets stand, with the activity of the sustained workload run.
Until that run exists the block's power is estimated at 150 to 200 mW, or
240 to 320 mA at the workload and 300 to 400 mA at 1.25 times. The VSS rail,
with fewer bumps, then carries up to 400 / 55 = 7.3 mA a bump.

The macros are counted at fixed figures, as listed below.

.. table:: Macro power

   ======================== ===== ============ ========
   Macros                   Count Each         Power
   ======================== ===== ============ ========
   256 words, top           2     1.5 mW       3.0 mW
   256 words, lanes         20    1.5 mW       30.0 mW
   smaller, lanes           48    0.6 mW       28.8 mW
   total                    70                 61.8 mW
   ======================== ===== ============ ========

A lane's macros take 5 x 1.5 + 12 x 0.6 = 14.7 mW.

11 Budgets
==========

11.1 Heap compare path
----------------------

The compare-and-replace of a register-file level starts at a macro's clock
pin and ends at a macro's input pins, so both ends carry the 10% derate of
section 5. The path budget is derived below.

.. table:: Heap compare path

   ============================================= =======
   Item                                          ps
   ============================================= =======
   period                                        714
   setup uncertainty, 3%                         -21
   macro clock to output, 218 + 10%              -240
   macro setup, 50 + 10%                         -55
   OCV, 5% late derate and clock                 -24
   compare, select, collar mux and wire          374
   ============================================= =======

About 340 ps of the 374 ps is logic in SLVT, against about 405 ps in LVT, so
this path takes SLVT within the 25% cap. The flop levels start from a flop's
clock to output and have more margin.

11.2 Throughput
---------------

A draining heap pops every second cycle, so a lane sends at most one record
every two cycles. The filling heap takes one insert a cycle, so a band of N
pieces fills in about N cycles against the 2N cycles in which the other heap
drains, and a heap is free for the next band as soon as its last pop has
entered. The output then need not pause at a band switch, which is what lets
every lane hold 2.0 cycles per trapezoid over the workload's steady state.

Every lane sees every word, and the dealer moves on only when all four link
queues have room. A lane that is busy with one reference therefore holds back
the words behind it, for every lane, once its queue is full. Two cases follow
from this, and the workload run covers both.

Where a band's references are listed in increasing x, each lane's own
references arrive in one block, and the lanes overlap only as far as each can
queue its own references ahead of the others. With four equal strips of N
pieces and R references each, and a lane queue of Q references, the band
passes the dealer in about 4N(1 - Q/R) cycles, which must stay within the 2N
cycles of a drain. The target then holds only when a lane can queue at least
half of its own references of one band.

A lane also spends cycles on the columns of a reference that lie outside its
strip. If it passes them one a cycle, a reference of C columns spread evenly
over the four strips, with r trapezoids in each column (rows times cell
count), keeps lane 3 busy for 3C/4 + rC/4 cycles while each lane receives
about rC/4 pieces. The lanes then deliver r/(3 + r) pieces a cycle, against
the 0.5 that the output needs, so the target holds only for r of 3 or more.
A stepper that reaches its first own column in one step removes this limit.

11.3 Summary
------------

The main budgets are these.

.. table:: Budgets

   ================= ==================================================================
   Item              Budget
   ================= ==================================================================
   cells             lane 70,000 and top 20,000 estimated, 300,000 placed in all
   cell ceilings     lane 140,000 and top 40,000, locked
   sign-off reach    about 110,000 cells in one level on this machine, above which a lane
                     drops to one heap
   heaps per lane    2, range 1 to 2 (section 13)
   heap compare path 374 ps for compare, select, collar and wire (section 11.1)
   throughput        at most 2.0 cycles per trapezoid on every lane over the workload's
                     steady state (``cycles_per_trapezoid``)
   SLVT              at most 25% of cells, 17,500 a lane
   hold buffers      under 7% of cell area, about 540 um2 a lane
   static drop       lane 0.4%, top 2.0% at the workload's power (section 10)
   layers            lanes to M6, top to M7, M8 and M9 power only
   lane ports        55% of the period to the top on every data port
   ================= ==================================================================

Hold buffers gather at the macro inputs. A lane has 1,554 macro input pins
(address, data and enables), and the 540 um2 allows about six of the kit's
smallest hold buffers (0.058 um2) on each of them.

12 Verification and sign-off
============================

The specification and a Python reference model come before the RTL. The
self-checking top-level testbench is written from the specification by an
author other than the RTL's. It has at most twelve runs, together under 40 s,
listed below. The lane is tested where it stands, by the top's testbench.

.. table:: Testbench runs

   ======================= ==============================================================
   Run                     Case
   ======================= ==============================================================
   ``+test=workload``      sustained workload in random and x-ordered reference order,
                           prints ``cycles_per_trapezoid`` and writes the activity for power
   ``+test=random``        random bands of 2 to 511 pieces a strip, equal and alternating
                           sizes
   ``+test=orient``        all eight orientations, quarter-turn re-splits
   ``+test=crossing``      pieces that cross strip edges, arrays that span strips
   ``+test=swaths``        two swaths with different edges, the first ending with a
                           reference across an edge
   ``+test=longref``       a long last reference on one lane followed by two empty bands
   ``+test=overflow``      heap overflow and its count and interrupt
   ``+test=backpressure``  random bands with back-pressure on every strip output
   ``+test=resets``        each reset alone in mid-traffic, asserted between edges, with an
                           access in the first cycle after it ends (the TAP's with ``tck``
                           stopped)
   ``+test=ahb``           registers, ERROR cases, address phases during a fabric reset
   ``+test=tap_bist``      TAP instructions, BIST run and status, functional traffic after
                           a BIST run
   ``+test=fence``         definition loads behind references that read the same addresses
   ======================= ==============================================================

The heap, the sorter, the lane's expander, the input buffer, the dealer and
the crossbar have unit benches of their own. The heap's runs the directed key
sequences of the design review and random bands against a reference heap, and
checks that no stale valid bit survives the clear. The input buffer's runs the
input at full rate with read-side stalls, so that reads and writes meet on one
bank. The two Murphi models of section 4.1 run outside
CI. Each finding of the design review has a test or run named in its table.

CI runs the sign-off command's lock, design and bench checks on every landing,
with mutants from the first landing whose testbench passes and coverage from
RTL freeze on. It runs the flow at full size through detailed routing at every
level, the early sign-off check of each level, the equivalence check of the
last netlist against the RTL, and a check of the placed design against the
floorplan and scan targets of this document. The project's own scripts
measure what sign-off does not: scan shift through every chain on the final
netlist, a four-state run in which no control output is unknown after reset,
flat timing across the hierarchy, SLVT share, hold buffer area, utilization,
chain lengths and hops, pin order and the summed static drop of both levels.
The design is signed off when one full sign-off run passes at both levels and
these scripts pass, with the scan and BIST simulations on the final netlists.
The status of every run named here is kept in the design review table and in
the run records.

13 Sizing parameter
===================

The number of heaps per lane (``HEAPS`` in the package) is 2, and the
accepted range is 1 to 2. With one heap a lane is estimated at 45,000 cells
and holds 9 macros, 38 in the block. The heap then alternates between filling
and draining, and the output stops while it fills, so a band of N pieces takes
at least N + 2N cycles. Throughput falls to about 3.0 cycles per trapezoid or
worse, and the throughput target is missed. The port widths do not change,
and the fail bits of the absent heap's macros read 0. One heap is used only
if the lane synthesizes above 110,000 cells.
