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
Each strip output sends one trapezoid every two cycles of the 1.50 GHz core
clock. The ports, records, registers and ordering rules are given in the
interface specification. This document describes how the design meets them
on ASAP7.

The block is hardened as two levels. ``bex_lane`` is one partition, placed
four times as ``u_lane0`` to ``u_lane3``. ``bex_top`` holds the input buffer,
the dealer, the crossbar, the output stage, control and test, and the four
lane instances.

Data flows in one direction. The host writes 256-bit words into the input
buffer. The dealer decodes each word and passes it, in stream order, to the
lanes on their reference links. Definition loads, band ends and swath starts
go to every lane. An array reference goes only to the lanes whose strips are
reached by its columns, which the dealer finds from the x of the reference's
last column. Every lane writes definition loads into its own definition
cache. It steps each array reference that it receives through the placements
whose column origin lies in its own strip and through the cell's trapezoids,
applies the orientation, re-splits quarter turns, cuts the result at the
three strip edges and sends each piece to the crossbar, tagged with its strip
and band number. The crossbar returns each piece to the lane that owns its
strip. That lane inserts the piece into the heap of its band while its other
heap drains the previous band onto the lane's strip output.

Because each lane expands only its own columns, an array that spans several
strips is expanded by several lanes at once. Most pieces then take the path
from a lane's cutter back to its own sorter, and the crossbar carries only
the parts of trapezoids that reach across a strip edge. A lane spends no
cycle on a reference whose columns all lie in other strips.

2 Units and pipeline
====================

The units below are the module boundaries. Stage counts are estimates at the
714 ps period, apart from the dealer's, and the design notes of each unit
give its stages as built.

.. table:: Units

   ===================== ===== ========================================================== ========
   Unit                  Level Function                                                   Stages
   ===================== ===== ========================================================== ========
   ``bex_in_buffer``     top   512-word FIFO in two single-port 256x256 macros, even and  3
                               odd words banked so that one write and one read proceed
                               every cycle
   ``bex_dealer``        top   word decode, swath start held until ``CFG_VALID``, x of    4
                               a reference's last column (two 6 x 20 products), lane
                               mask against the edges, 8-word queue with one mask an
                               entry feeding the four reference links
   ``bex_crossbar``      top   4x4, one item a cycle per source and destination,          3
                               round-robin per destination, band hold per source, skid
                               buffers at both ends of every lane link
   ``bex_out_stage``     top   strip output registers beside the north pins               1
   ``bex_ahb_regs``      top   AHB-Lite slave, configuration, status, interrupt           2
   ``bex_tap``           top   IEEE 1149.1 TAP on ``tck``
   ``bex_mbist_ctrl``    top   March C- controller for all 70 macros at the core clock
   ``bex_stepper``       lane  8-word queue of the lane's words, own columns of each      2
                               reference, placements times trapezoids, one trapezoid a
                               cycle, next reference taken in the cycle the current one
                               ends, reads the cache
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

The dealer decodes one word a cycle. An array reference then passes two
extent stages, which form the x of its last column, ``origin_x`` +
(``columns`` - 1) x ``column_pitch``, from two 6 x 20 products and clamp it to
the coordinate range. A filter stage compares that range with the edges of
the latest swath start that the dealer has sent and writes the word, with a
mask of its destination lanes, into an 8-word queue. Definition loads, band
ends and swath starts carry a full mask, and a reference with zero columns,
rows or cell count an empty one. Each lane reads the queue through its own
pointer and passes an entry outside its mask in one cycle without offering
it. Words with opcode 0 or an unlisted opcode end in the dealer. A swath
start waits in the decode register until ``CFG_VALID`` has crossed into the
core domain with the edges, and leaves with edges 1 to 3 in its payload (the
interface specification, sections 5.1, 7 and 12). The words ahead of it still
reach the lanes.

Each lane link has a skid buffer at the dealer, one beside the lane and the
lane's own port register, and each lane queues eight words ahead of its
stepper. A lane can therefore take its own words while another lane still
walks earlier references, up to 22 words ahead of the slowest lane (8 in the
dealer's queue, 2 in each of the three skid buffers and 8 in the lane's
queue).

Each lane knows its strip from its ``lane_id`` input, which the top ties to
the instance number. It expands exactly the columns of a reference whose
origin x lies in that strip (the interface specification, section 5.1). The
origin moves by one column pitch from column to column, so a lane's own
columns form one unbroken run. A lane skips each column below its strip in
one cycle and ends the reference at its first column past the strip. The
stepper takes the next reference in the cycle in which the current one ends,
so references that follow one another cost no cycle between walks.

Definition loads travel on the same link as references. A lane writes a load
into its cache only after every earlier reference has finished reading the
cache, so a reference reads exactly the definitions that precede it in the
stream. Loads and reads share the cache's one port. The stepper takes a load
only between references, and a load that waits holds the lane's queue behind
it. The ordering needs no signal between lanes or back to the dealer.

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

Bands complete across all lanes, so the strips move from band to band
together, and a band whose strips differ in size drains at the pace of its
largest strip on every output. A stalled strip output holds back the other
outputs within eight bands (the interface specification, section 6). A lane
frees a heap when the band's last record, or its empty band record, is
issued to its output buffer, and six records of a strip can wait between the
sorter and the pins: two in the sorter's output buffer, two in the lane's
strip port and two in the output stage. With empty or one-record bands on
the stalled strip, those six records hold six bands and the two heaps the
next two, so the stalled strip's lane takes no item of the ninth band.
Every lane sends its band-end markers in strip order, so the strips below
the stalled one complete that ninth band and the strips above it stop at the
eighth. While the waiting band still has records in its heap, the bound is
two bands.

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
the period, and never below 21.5 ps, and hold uncertainty 8 ps. The core
frequency is the sensor's 24.0 Gpixel/s divided by 16 pixels a cycle, the
1.50 GHz grade of section 14. Releases 1.0 to 1.3 ran at 1.40 GHz (714 ps,
22.4 Gpixel/s).

.. table:: Clocks

   ============== ========= ========= ============ ===================== =========================
   Clock          Frequency Period    Setup        Shift and capture     Domain
                                      uncertainty
   ============== ========= ========= ============ ===================== =========================
   ``clk_core``   1.50 GHz  667 ps    21.5 ps      200 MHz, 5 ns, 150 ps lanes, input buffer,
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
   strip edges, ``CFG_VALID``      fabric, core   four-phase request through ``bex_sync``. The edges are
                                                  sampled in the first core cycle of the synchronized
                                                  request and used only if the request is still high
                                                  four cycles later
   ``CFG_VALID`` clear             core, fabric   acknowledge through ``bex_sync``
   overflow counts                 core, fabric   snapshot under a synchronized request and acknowledge
   core in reset                   core, fabric   a core register that the core reset sets and the end
                                                  of the heaps' clear after it clears, through
                                                  ``bex_sync``, ORed with the core reset pin below as
                                                  ``STATUS[8]``
   core reset pin                  pin, fabric    ``rst_core_n`` through a ``bex_sync`` without reset, as
                                                  the pending flag's core in reset and as a core reset
                                                  for ``STATUS[8]``
   test mode                       tck, all       static during test
   BIST mode                       tck, core      one two-flop ``bex_sync`` for every core user
   BIST start and done             tck, core      two-flop synchronizers
   =============================== ============== =====================================================

Both handshakes interlock on levels. Each side changes its level only after it
has seen the other's, so without a reset they hold at any ratio of the clocks.
The level crossings need no ratio either, because each level stays for several
cycles of the clock that samples it, the TAP's for at least two ``tck``
periods. The four-cycle check of the edges counts core cycles behind the
core's own synchronizer, so it holds at any ratio as well. A fabric reset
breaks the interlock of the configuration handshake, because it clears the
fabric's synchronizers while the core may still raise the acknowledge of a
configuration confirmed before the reset. The events after F1, the first
fabric edge of the reset, are listed below for the shortest reset, which
releases on F2.

.. table:: Configuration handshake after a fabric reset

   ================================================================ ==========================
   Event                                                            Time after F1
   ================================================================ ==========================
   request and edges cleared in the fabric                          0
   request still seen high by the core, a swath start may take it   up to 2 core edges
   acknowledge of that swath start rises                            at most 3 T\ :sub:`core`
   that acknowledge falls                                           at most 4 T\ :sub:`core`
   fabric's acknowledge synchronizer cleared                        F1 and F2
   first sample of the acknowledge                                  F3, 2 T\ :sub:`fabric`
   request of a ``CFG_VALID`` write made at once, if F3 saw it low  F5, 4 T\ :sub:`fabric`
   that request cleared as acknowledged, if F4 saw it high          F6, 5 T\ :sub:`fabric`
   ================================================================ ==========================

The fabric waits when F3 sees the acknowledge high, and it never sees an
acknowledge that has fallen before F4. The write is lost only if the
acknowledge rises after F3 and is still high at F4, which needs
4 T\ :sub:`core` > 3 T\ :sub:`fabric`. Every crossing therefore holds while
4 T\ :sub:`core` and a flop's setup and hold window stay below
3 T\ :sub:`fabric`, that is while ``clk_core`` runs faster than 4/3 of
``clk_fabric`` (above 1.07 GHz with ``clk_fabric`` at 800 MHz). Below it a
``CFG_VALID`` write made at once after a narrow fabric reset can be taken as
acknowledged: ``CTRL`` reads clear, no swath start took the write, and the
next swath start waits until the host writes ``CFG_VALID`` again. This
happens at 1.0 GHz, while the grades of 1.40 and 1.50 GHz give ratios of
1.75 and 1.875. The snapshot handshake needs less. A snapshot request that
the fabric acknowledged before the reset falls in the core within
2 T\ :sub:`core` of F1, before the fabric's first sample at F3, whenever
``clk_core`` is faster than ``clk_fabric``.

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
                           whether ``tck`` runs or not. The constraints hold its path from the
                           pin to these registers to half a ``tck`` period and do not time its
                           removal.
   ================ ====== ===================================================================

Registers take the synchronized reset synchronously so that every register
maps to a scan flop (the kit's scan flop has no asynchronous reset). The raw
reset pin and the synchronized reset together force the domain's ready and
valid outputs low, the pin from the moment that it falls and the
synchronized reset until the release, so that a reset asserted between clock
edges never leaves ``in_ready``, an ``outN_valid`` or ``ahb_hreadyout`` high
at the next edge, even when the pin rises again before that edge. In test
mode ``bex_reset_sync`` passes the reset pin straight through, so scan
controls the reset. The TAP registers stay out of the scan chains.

After a core reset the heaps clear their register-file levels (section 3.4)
before ``in_ready`` rises.

During a fabric reset ``ahb_hreadyout`` and ``ahb_hresp`` are low. The bus
itself keeps running, so it can accept an address phase to this slave while
the slave is in reset. Such an address phase is recorded in a flag that the
fabric reset does not clear, and after the release the slave answers it with
the two-cycle ERROR response. On a single-slave bus ``ahb_hready`` is
``ahb_hreadyout``, which stays low through the reset, so the flag cannot
clear itself from the bus at power-up. It is therefore cleared while the
fabric reset is asserted and the core reset pin, taken into ``clk_fabric``
through a two-flop synchronizer, shows the core in reset, as at power-up.
The clear takes effect once the two resets have overlapped for three fabric
cycles, needs no ``clk_core``, and wins over an address phase in the same
cycle.

The same synchronized pin also counts as a core reset for ``STATUS[8]``, the
fabric copy of the overflow counts and the interrupt's growth test, beside
the core register that the synchronized core reset sets. That register
takes the reset only on an edge of ``clk_core``, which need not run while the
pin is asserted, so without the pin it could keep its power-up value through
the reset. With both, ``STATUS[8]`` follows the pin without ``clk_core``, and
the register holds it after the release until the heaps have cleared
(interface specification, section 8).

The edges of a swath are confirmed before use. A fabric reset clears the
edges and the configuration request on one fabric edge, and the request
reaches the core two cycles later, so a request that is still high four core
cycles after the edges were sampled proves that the sample came from the
host. A request cut off by a fabric reset is never taken. The first overflow
snapshot after a fabric reset only sets the baseline, so a count that grew
during the reset raises no interrupt. A core reset in the cycles around a
consumption of ``CFG_VALID`` may or may not clear it, and the host then
reads ``CTRL`` again (the interface specification, section 7).

6.3 Modes
---------

The sign-off modes and their case analysis are listed below.

.. table:: Modes

   =========== ====================================== =========================================
   Mode        Clocks                                 Held by case analysis
   =========== ====================================== =========================================
   ``func``    core 667 ps, fabric 1.25 ns, tck 20 ns test mode 0, BIST mode 0, ``scan_en`` 0
   ``shift``   core 5 ns, fabric 5 ns, tck 20 ns      test mode 1
   ``capture`` core 5 ns, fabric 5 ns, tck 20 ns      test mode 1
   ``bist``    core 667 ps, fabric 1.25 ns, tck 20 ns BIST mode 1, test mode 0, ``scan_en`` 0
   =========== ====================================== =========================================

``scan_en`` is 1 in shift and 0 in capture, but the tester changes it
between the two, so neither mode holds it by case analysis. The constraints
of both levels time its path from the pin in both modes, with the pin
changing within half a period after a rising edge of ``clk_core`` and taken
at the next (interface specification, section 11).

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
667 - 320 - 21.5 = 325.5 ps to its first register and an output leaves
667 - 285 - 21.5 = 360.5 ps from its last register (714 - 320 - 21 = 373 ps
and 408 ps at the 1.40 GHz grade).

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
55% of the period on every data port (366.9 ps), which leaves the lane
667 - 366.9 - 21.5 = 278.6 ps from pin to register (300 ps at the 1.40 GHz
grade). Flat timing across the hierarchy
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
release. The placed lane has 15 chains of 895 to 896 cells with a longest hop
of 36.8 um (run lane-01-place), and 15 of 988 cells with a longest hop of
38.3 um at the later RTL (run lane-02-equiv). The top's chains are not yet
stitched.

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
keeps a sticky fail bit. The controller runs March C- followed by a second
read of the zeros background in descending order, over every macro's own
depth and width with solid backgrounds, one command a cycle at 1.50 GHz.
The second read finds a read that disturbs its word while returning the
right value, which a single read element passes. A collar ignores commands
whose address lies beyond its macro's depth, so all 70 macros are tested in
one pass. Every run starts with a clear command, which clears every fail bit
and done flag, so a second run loaded while BIST mode is still high reports
its own result only. The sequence takes 11 operations a word, or 2,816
commands for 256 words, and with the clear and the end command a run takes
2,852 cycles from the start to done (1.90 us at 1.50 GHz, 2.04 us at 1.40
GHz), within the 3,000 cycles of the interface specification, section 10.
Releases 1.0 to 1.3 ran March C- alone in 2,596 cycles; at 1.50 GHz that
run ended before the TAP's first read of the done bit that the testbench
expects to find it still running. The command format is given in section
14 of that document.

BIST mode enters the core through one two-flop ``bex_sync``, whose output
serves every core user. While it is high ``in_ready`` and every
``outN_valid`` are low, so the host lets the input and outputs go idle before
it loads BIST_RUN or BIST_STATUS, both of which raise it. BIST mode is not a
core reset, so the lanes keep their overflow counts and ``STATUS[8]`` stays
clear. A core reset ends a run with done low.

8.3 Test access port
--------------------

The TAP follows IEEE 1149.1 on ``tck`` with ``trst_n``. Its instructions are
BYPASS, IDCODE, SCAN_MODE, BIST_RUN and BIST_STATUS, which reads the 70 fail
bits and done, with the codes and register layout of the interface
specification, section 10. The instruction register's parallel output and
the test mode, BIST mode and BIST start levels change on the falling edge of
``tck`` in Update-IR, as IEEE 1149.1 requires, so a new instruction is stable
half a period before Capture-DR reads it. The boundary register belongs to the
chip's pad ring, outside this block. Scan shift through every chain and the
BIST run are simulated on the final netlists of both levels.

9 Floorplan
===========

9.1 Lane outline
----------------

The lane outline is derived from the first synthesis of the lane (run
lane-01-place), which gave 55,848 cells with two heaps. The area of its cells
and macros is taken from their LEF sizes before scan flops, tap cells and
repair are added. The lane is 125 um wide, the width of the first outline, and
the core lies 1.08 um inside the outline on every side.

.. table:: Lane outline

   ====================================== ================= ==========
   Item                                   Working           Value
   ====================================== ================= ==========
   cells, frozen RTL (66,181)             18,970 - 9,491    9,479 um2
   ``fakeram_256x128``                    5 x 1,404.5       7,022 um2
   ``fakeregfile_32x46``                  4 x 102.1         409 um2
   ``fakeregfile_64x64``                  4 x 234.1         936 um2
   ``fakeregfile_128x64``                 4 x 280.9         1,124 um2
   cells and macros                                         18,970 um2
   core needed at 63% utilization         18,970 / 0.63     30,111 um2
   core width                             125 - 2 x 1.08    122.84 um
   core height, 908 rows of 0.27 um       30,111 / 122.84   245.16 um
   outline height                         245.16 + 2 x 1.08 247.32 um
   ====================================== ================= ==========

The outline is derived from the frozen RTL (commit 4ad7718), whose lane
synthesizes to 66,181 cells. The outline of 125 x 247.32 um has a core of
122.84 x 245.16 um, and the floorplan finds the lane at 18,970 / 30,105 =
63.0% utilization at the start (run lane-06-outline). An earlier outline of
125 x 229 um was derived from the first synthesis (55,848 cells, 17,575 um2)
and started at 68.1% once the RTL had grown. The height holds two payload
macros stacked (168 um) with room for the register files of a heap below the
heap's flop levels.

Inside a lane the expander and the cache sit in the north centre. Heap 0 fills
the west half and heap 1 the east half, each as a column from its root near
the north edge to its register files in the south. Each heap's payload macros
stand on the lane's outer edge with their pins facing the heap, so heap 0's
are placed MY and heap 1's R0. Every lane port lies on its north or south
edge.

9.2 Die
-------

The die follows from the lane outline. The regions are placed as follows, in
a die of 585 x 319.32 um (1.83 to 1, 0.187 mm2).

.. table:: Regions

   ============ =========================== ========== =========================================
   Region       x (um)                      y (um)     Contents
   ============ =========================== ========== =========================================
   south band   0 to 585                    0 to 12    AHB slave and registers, TAP, MBIST
                                                       controller, reset synchronizers, scan
                                                       heads and tails
   west column  0 to 45                     12 to 259  both 256x256 macros stacked against the
                                                       lanes' north edge, placed MY with pins
                                                       east, input buffer control, dealer
   lane i       50 + 135i to 175 + 135i     12 to 259  one lane, all four R0
   channels     175 + 135i to 185 + 135i    12 to 259  clock trunk, control to the north band,
                                                       repeaters (i = 0 to 2)
   north band   0 to 585                    259 to 319 reference link registers, lane link skid
                                                       buffers, crossbar centred at x = 315,
                                                       output stage
   ============ =========================== ========== =========================================

The width is 45 for the west column, 5 to the first lane, four lanes of 125,
three channels of 10 and 5 at the east edge, 585 um in all. The height is 12
for the south band, 247.32 for the lanes and 60 for the north band, 319.32 um
in all, so the die is 1.83 times as wide as it is tall. The channels stay within the 12 um limit. The top synthesized to 41,755
cells (run top-01-place), about twice the estimate of 20,000, mostly in the
skid buffers at both ends of every lane link. Its cells and the 5,586 um2 of
macros still take a small part of the 63,162 um2 of die outside the lanes, so
the top is sized by its wiring, not by its cells.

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
output stage.

The first global route of the top had no overflow (run top-01-place). Its
busiest cut lies at the crossbar (x = 315 um) and carries 1,080 nets, close
to the estimate above, at 43% of M2, 50% of M4 and 39% of M6.

9.5 Spare cells and revision cells
----------------------------------

Both levels hold islands of spare cells, so that a later change of
function can be made in metal and vias alone. They are the one group of
cells in the design that serves no function of its own release. Each
island holds the cells below, which cover the small fixes that a change
of a status bit, a qualifier or a synchronizer needs. The kit has no
multiplexer, so the AO22 with one of the inverters stands in for one.

.. table:: Cells of one spare island

   ======================== ====== ==========================================
   Cell                     Number Use
   ======================== ====== ==========================================
   ``NAND2x1``              2      AND and OR terms
   ``NOR2x1``               2      AND and OR terms with inverted inputs
   ``INVx1``                2      polarity, and the select of the AO22
   ``AOI21x1``              1      a term merged into an existing bit
   ``OAI21x1``              1      the same in the other polarity
   ``XOR2x1``               1      an inverted or compared bit
   ``AO22x1``               1      a two-way selection, or an AND2
   ``BUFx2``, ``BUFx4``     1 each a long ECO wire, or hold delay
   ``DFFHQNx1``             2      a two-flop synchronizer or a pipeline bit
   ``TIEHIx1``, ``TIELOx1`` 1 each constants for the change
   ``TIELOx1`` (ties)       2      the island's inputs, half each
   ======================== ====== ==========================================

The island's 16 spares and two ties take 1.91 um2. Every input, the flops' clock pins
too, is tied to one of the island's two tie cells, so that no tie net
exceeds the fan-out limit of 24, and every output is left open. Each cell
is named ``spare_rRR_cCC_`` with its row and column on the grid and its
cell.

The grid is chosen from the wire that an ECO can run. With the tiles of
pitch *p*, every place of the core lies within *p*/2 of its island in each
axis, so an ECO wire to the island is at most *p* long (Manhattan). An x1
spare at SS takes 15 ps plus 6.4 ps/fF (``NAND2x1``), and a signal wire
carries 0.173 fF/um. Driving *p* of wire and two pins of 1 fF within a
tenth of the 714 ps period gives 15 + 6.4 (0.173 *p* + 2) <= 71.4 ps, so
*p* <= 39 um. The lane, whose logic is the densest, takes 20 um and the
top 35 um, which gives a spare share of about 1 to 2% of the cell area.

.. table:: Spare islands by level

   ========= ====== ======= =============== =========== =====================
   Level     Pitch  Islands Cells with ties Area        Share of other cells
   ========= ====== ======= =============== =========== =====================
   bex_lane  20 um  69      1,242           131.8 um2   1.20%
   bex_top   35 um  88      1,584           168.1 um2   1.81%
   ========= ====== ======= =============== =========== =====================

The placement script lays a grid of tiles over the core and puts each
island at its tile's centre or, where a macro or a lane covers that, at
the nearest free point inside the tile, which it finds from the macros'
boxes; a tile with no free point gets none. At the top the islands fill
the north band, the channels between the lanes, the west column and the
south band. They are placed after the scan chains are stitched, so none of
them is on a chain, and marked do-not-touch with their tie nets, so that
repair neither buffers, resizes nor removes them. The legalizer then
settles them among the placed cells, and they keep their places from then
on.

A spare flop that a change uses takes its clock from the clock net of the
nearest register of the same domain, which adds one load to that leaf, and
its reset as the design's registers do, from the domain's reset net
through a gate ahead of D, since every reset of the core is synchronous.

The revision fields are driven by metal-programmable cells. Each bit of the
``ID`` register's low byte and of the IDCODE's version is a
``bex_rev_bit``: a tie-high and a tie-low, both kept, placed side by side,
with the bit's wire on one of them. A metal change that moves the wire to
the other cell sets the bit, with no change to the base layers.

10 Power
========

The lane's grid has M1 and M2 followpins, M5 vertical straps every 4.32 um
and M6 horizontal straps every 2.16 um, and its supply pins on M6. M5 straps
cross every memory to reach its M4 stripes. A register file draws about
8.3 mW, as much as a memory six times its area, so each one has a grid of its
own: M5 straps of 0.408 um every 1.152 um for each rail, joined to every M4
stripe below and every M6 strap above. With the core grid alone, a level 6
register file met two or three M5 and M6 crossings, and their V5 cuts set a
drop of 4.9% (run lane-05-signoff). The rows that end beside a macro reached
the grid only at the next core M5 strap, up to 4.3 um along the thin rails,
so a VDD and VSS pair of M5 straps stands over the last sites of each such
row (30 pairs) and meets the rails and the M6 straps (run lane-07-grid).

The top repeats the core grid in its own regions with M6 straps every
8.64 um, and M7 straps of 0.544 um every 10.8 um over the channels and the
north band, which leaves those regions tracks for signals. No top signal
crosses a lane on M7, so over each lane M7 straps of 0.544 um stand every
1.296 um for each rail and meet every M6 supply pin of the lane. M8 and M9
carry power alone. M8 straps are 2.0 um wide every 6 um for each rail, the
widest that the wide-metal spacing of 1 um allows. M9 straps are 1.72 um
wide every 50/9 um for each rail, so that every 16 um pad covers two or
three straps of each rail wherever it stands. Every bump stands on one 50 um
grid, as the requirements ask, with the rails alternating along each row and
column. With the first bump at (25, 10) um and every pad inside the die, the
grid holds 12 x 7 = 84 bumps, 42 for each rail, the most that a 50 um grid
fits in the 585 x 319.32 um die. Sign-off feeds each bump as source points on
the M9 straps of its rail under its pad (run release-1.5). The points are
written from the final layout when the top is built.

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
dominate. Power is taken at the slow corner, where the targets stand, with
the activity of the sustained workload run.

Sign-off counts each lane with the power of its own run, and adds the
requirements' figures below to each macro's own Liberty power, since its
setting adds and cannot replace. With the activity of the sustained
workload, the kit's views give 7.7 mW for each register file and 3.9 mW for
each 256-word memory, 111.7 mW for a lane's 17 macros, and with the added
figures they count 126.4 mW of the lane's 156.4 mW (runs lane-06-outline
and lane-07-grid), far above the rule of the requirements. Both grids are
designed for the power that sign-off counts, so a grid that meets
sign-off's drop also meets the requirements' rule. Sign-off's analysis
takes a hardened lane's current in at the middle of each of its M6 supply
pins, and a macro's at the middle of each of its M4 stripes, and the grids
are laid out for those entry points too (design review, R9).

The requirements count the macros at fixed figures, as listed below.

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

10.1 Clock gating
-----------------

Up to release 1.2 every macro clock ran on every cycle, and the kit's
views charge 1.345 pJ at every edge of a macro's clock pin, whether or not
the cycle holds an access. Run power-01-split measured release 1.2's
sign-off power by class on the sustained workload. In the lane the macros'
clock pins take 109.3 mW of 156.2 mW (70%), their other pins 2.5 mW, the
fixed figures 14.7 mW, the flops 16.5 mW, the clock buffers 8.7 mW, the
heap's 48 clock gates 0.05 mW and the other logic 4.4 mW. The workload
accesses a heap level's register file on 19 to 32% of cycles to read and
6 to 25% to write, a payload memory on 38% of cycles (the upper payload
memory of each heap never), and the definition cache on 34%. Gating each
macro clock on its access can therefore save at most 85.4 mW of a lane's
156.2 mW (55%). The flops keep D equal to Q at 91 to 99% of their clock
edges in every unit, so register gating can save at most 15.3 mW of their
internal power, and less once a bank's enable and its gate are paid for.
The top's own figures are in the same run.

**Memory clocks.** Each SRAM wrapper gates its macro's clocks through the
clock-gate wrapper ``bex_clock_gate`` (``ICGx1``, resized by repair):

.. table:: Memory clock gates

   ================ ===================== ============================== =======================
   Wrapper          Gate                  Enable                         Clock pin
   ================ ===================== ============================== =======================
   ``bex_sram_rf``  ``u_read_gate``       the macro's read enable        ``rclk``
   ``bex_sram_rf``  ``u_write_gate``      the macro's write enable       ``wclk``
   ``bex_sram_sp``  ``u_clock_gate``      the macro's chip enable        ``clk``
   ================ ===================== ============================== =======================

The enable is the very signal that the macro samples, after the collar's
BIST drive is merged in, so the gate is open exactly on the cycles with an
access, BIST accesses included, and at-speed BIST runs through the gated
clocks. The gate's test enable is ``scan_en`` at both levels, which holds
every gate open while the chains shift. A lane has 29 memory gates (12
read, 12 write and 5 single-port), the four lanes 116, and the top 2. The enables come from registers through a few gates: a heap
level's read and write enables from the stage registers ``insert_go``,
``pop_go`` and the registered node index, the sweep and the collar's
registers; a payload memory's from the insert and pop strobes; the
definition cache's from the stepper's issue and load strobes; an input
buffer bank's from the bank's pointers and the pin registers. Their setup
to the gate is timed at SS and FF in every mode and reported apart from the
registers'.

**Place in the tree.** Each memory gate stands beside its macro's clock
pins. In the tree it takes the place that the macro's own leaf buffer held
in release 1.2: it is held out of the tree build and then fed from the net
that feeds the nearest register leaf, so the macro's clock arrives about as
early as the registers' and the gate's enable launches from a leaf one
buffer later than the gate is clocked. The gated net has only the macro's
pin on it.

**Register banks.** A gate costs about 2.5 uW in the lane (the heap's 48
gates, run power-01-split) and an idle ``SDFHx1`` 1.34 uW of clock power.
A bank of *n* registers whose enable is high on a share *d* of cycles saves
1.34 *n* (1 - *d*) uW against about 3.5 uW for its gate and enable net, so
a bank is gated only where *n* is at least 16, which pays three times over
at *d* = 1/2. The gated banks are the load-enabled registers that hold
their value for most cycles:

.. table:: Gated register banks

   ======================== ======================= ============== ===================================
   Unit                     Bank                    Width          Enable
   ======================== ======================= ============== ===================================
   stepper                  word queue entry *i*    140, 8 banks   push into *i*, or a pop that shifts
   definition cache         in-flight side fields   66             an issue
   definition cache         queue entry *i*         193, 3 banks   push into *i*, or a pop that shifts
   ======================== ======================= ============== ===================================

The banks' gates sit in the unit beside the registers, and the tree
builder gives each gated net a subtree of its own, balanced with the rest.
Each gate's enable is the register's own load condition, taken from
registers and the unit's valid and ready strobes.

**Scan and BIST.** ``scan_en`` holds every gate open in shift, so the
chains shift through gated registers as through free ones; in capture the
gates follow their enables, as in function. BIST accesses are part of each
memory gate's enable.

**Revisions.** The revision counts every release that software may need
to tell apart: a new base on all layers takes the next revision, and so
does a metal-only change of function; a metal-only change that keeps the
function (a timing fix, say) keeps it. Release 1.3 is a new base with
revision 3, release 1.4 a new base with revision 4 and release 1.5 a new
base with revision 5. Release 1.6 is a metal-only change of function on the
base of release 1.5 with revision 6 (interface specification, section 16).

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

In the placed lane the worst compare path runs from the level 8 register
file's read data through the compare, the select and the collar to the level
7 register file's write data, with +13.8 ps of slack at the slow corner and
an ideal clock (run lane-01-place). Its macro clock to output takes 239.8 ps
with the derate, and its logic and wire take 384 ps, 10 ps over the budget
above, which the slack absorbs. SLVT cells make up 17.0% of the lane. The
figure rests on the typical-only macro views, so it is an estimate, and it is
confirmed only once the lane has been routed.

11.2 Throughput
---------------

A draining heap pops every second cycle, so a lane sends at most one record
every two cycles. The filling heap takes one insert a cycle, and a heap is
free for the next band as soon as its last pop has entered. The output then
need not pause at a band switch, provided that the next band is complete by
the time the current one has drained. The conditions under which the outputs
reach one record every two cycles are given in the interface specification,
section 6, and the budget behind them is derived here.

A destination opens band b+1 when the last pop of band b-1 has entered its
heap, which is when band b starts to drain. Band b drains in 2 n\ :sub:`b`
cycles, where n\ :sub:`b` is its record count on the strip, and band b+1 must
be complete by then. Every lane must therefore have sent all of its pieces
and markers of band b+1 within 2 n\ :sub:`b` cycles. About 20 of these go to
the path from the stepper through orientation, cut, crossbar and lane links
to the sorter, which leaves 2 n\ :sub:`b` - 20 cycles for the lane's own work
on band b+1. The lane's expander spends one cycle on each of the items below.

.. table:: Lane cycles for one band

   ======================================================= ===============
   Item                                                    Cycles
   ======================================================= ===============
   trapezoid read of an owned column                       1 each
   definition load, band end                               1 each
   array reference taken after an idle cycle               1
   column below the lane's strip, in a reference received  1 each
   extra orientation slice or extra cut part               1 each
   array reference outside the lane's strips               0 (filtered)
   ======================================================= ===============

Three further limits come from the structure of the design.

- The dealer takes one word a cycle, so band b+1 may hold at most
  2 n\ :sub:`b` words. With bands of similar size that is at least two pieces
  a word over the four strips. References that each give one piece limit the
  four outputs together to one record a cycle, or 4.0 cycles per trapezoid on
  each.
- A lane can run at most 22 words ahead of the slowest lane (section 2.1). A
  lane whose own words wait behind more words than that, which other lanes
  have not yet taken, stalls with them.
- Bands complete across all lanes (section 4), so a band whose strips differ
  in size drains at the pace of its largest strip on every output. With one
  strip at 300 pieces, rotating from band to band, and the others at 150,
  the workload gave 2.194 cycles per trapezoid. This was measured on a
  generator variant of the workload case, which is not committed. The host
  places the strip edges so that each band's pieces are shared evenly.

Each lane sends its pieces to the crossbar on one link at one item a cycle.
A cell that spans the whole swath is expanded by the one lane that owns its
origin, and all four strips' parts leave on that lane's link, which limits
every output to one record in four cycles (4.0). The host therefore splits
such cells at the strip edges, so that every part is referenced from the
strip that it covers. This case has not been measured.

The sustained workload of the testbench (``+test=workload``) measures the
budget. Its eight bands carry 155 to 255 records a strip, equal on the four
strips of each band, with bands 0 to 4 listed in random order and bands 5 to
7 in increasing origin x. Before commit a6db268 the dealer gave every
reference to all four lanes, each lane spent a cycle on every reference word
and on every column below its strip, and the lanes waited behind each
other's words in the shared queue. The dealer's filter, the lane's word queue
and the stepper's take at the end of a walk removed these losses, as listed
below (cycles between the last records of two bands, the same on every
strip).

.. table:: Workload band steps before and after commit a6db268

   ========================== ======= ======= ========
   Figure                     Ideal   Before  After
   ========================== ======= ======= ========
   band 2 step, 213 records   426     467     426
   band 5 step, 255 records   510     734     510
   cycles per trapezoid       2.000   2.230   2.000
   ========================== ======= ======= ========

After the change the band-5 markers of all four lanes left 84 cycles before
band 4 had drained. Under the sign-off command at commit 11d32f0 the run
passes with ``bench_cycles_per_trapezoid`` = 2.0.

11.3 Summary
------------

The main budgets and the figures measured against them are these. Figures of
placed runs are taken at the slow corner with an ideal clock, and those that
rest on a macro path are estimates.

.. table:: Budgets

   ================= ======================================================= ===================================
   Item              Budget                                                  Measured
   ================= ======================================================= ===================================
   lane cells        70,000 estimated, one heap above 110,000                55,848 first synthesis, 66,235 at
                                                                             the later RTL, two heaps kept (runs
                                                                             lane-01-place, lane-02-equiv)
   top cells         20,000 estimated, 40,000 locked, 60,000 allowed by the  41,755 (run top-01-place)
                     sign-off's size check
   cell ceilings     lane 140,000 and top 40,000, locked
   sign-off reach    about 110,000 cells in one level on this machine
   heaps per lane    2, range 1 to 2 (section 13)                            2
   lane outline      125 x 247.32 um, 63% at the start (section 9.1)         63.0% at the start (run lane-06-outline)
   heap compare path 374 ps for compare, select, collar and wire             +13.8 ps slack placed, estimate
                     (section 11.1)                                          (run lane-01-place)
   throughput        at most 2.0 cycles per trapezoid on every lane over     2.000 (``+test=workload``)
                     the workload's steady state (``cycles_per_trapezoid``)
   SLVT              at most 25% of cells                                    17.0% of the lane (run
                                                                             lane-01-place)
   hold buffers      under 7% of cell area, about 750 um2 a lane             not run
   static drop       lane 0.4%, top 2.0% at the workload's power (section    not run
                     10)
   layers            lanes to M6, top to M7, M8 and M9 power only
   lane ports        55% of the period to the top on every data port
   ================= ======================================================= ===================================

Hold buffers gather at the macro inputs. The placed lane holds about
10,700 um2 of standard cells (its 20,162 um2 of placed area less 9,491 um2 of
macros, run lane-01-place), so 7% allows about 750 um2. A lane has 1,554
macro input pins (address, data and enables), and that allows about eight of
the kit's smallest hold buffers (0.058 um2) on each of them.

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
   ``+test=orient``        all eight orientations, quarter-turn re-splits, then a quarter
                           turn whose first slice spans two levels that differ in bit 18
                           alone, cut at an edge (``+test=quarter_slice`` alone), then one
                           macro model failing, chosen by ``+seed``, and BIST must set its
                           fail bit alone (``+macro_fault=one``)
   ``+test=crossing``      pieces that cross strip edges, arrays that span strips
   ``+test=swaths``        two swaths with different edges, the first ending with a
                           reference across an edge
   ``+test=longref``       a long last reference on one lane followed by two empty bands
   ``+test=overflow``      heap overflow and its count and interrupt, then a BIST run that
                           must leave the counts, ``STATUS[8]`` and the interrupt as they were
   ``+test=backpressure``  random bands with back-pressure on every strip output
   ``+test=resets``        each reset alone in mid-traffic, asserted between edges, with an
                           access in the first cycle after it ends (the TAP's with ``tck``
                           stopped), then a core reset pulse wholly between two edges
   ``+test=ahb``           power-up with ``clk_core`` stopped and a read in the first fabric
                           cycle, ``STATUS`` and ``OVERFLOW0`` read with the core reset pin
                           asserted and ``clk_core`` stopped and polled until ``in_ready``
                           rises (``+test=powerup_bus`` alone), registers, ERROR cases,
                           address phases during a fabric
                           reset, then every macro model failing, and BIST must set all 70
                           fail bits (``+macro_fault=all``)
   ``+test=tap_bist``      TAP instructions, BIST run and status, functional traffic after
                           a BIST run
   ``+test=fence``         definition loads behind references that read the same addresses,
                           then a definition of zero height placed four ways
   ======================= ==============================================================

The heap, the sorter, the lane's expander, the input buffer, the dealer and
the crossbar have unit benches of their own. The heap's runs the directed key
sequences of the design review and random bands against a reference heap, and
checks that no stale valid bit survives the clear. The input buffer's runs the
input at full rate with read-side stalls, so that reads and writes meet on one
bank. The two Murphi models of section 4.1 run outside CI. Each finding of
the design review has a test or run named in its table.

The results so far are listed below.

.. table:: Verification results

   ================================ ==================================================== ==============
   Check                            Result                                               Where
   ================================ ==================================================== ==============
   testbench, all twelve runs       pass under the sign-off command's lock, design and   commit 11d32f0
                                    bench checks, 17 of 17 bench items,
                                    ``bench_cycles_per_trapezoid`` = 2.0
   Murphi models                    both pass, and every wrong variant gives a           model notes
                                    counterexample that a testbench case replays
   unit benches                     heap, sorter, lane and top-level units pass          unit notes
   placed lane against its RTL      equivalent, with scan held off                       run
                                                                                         lane-02-equiv
   early sign-off, both levels      PARTIAL, every judged check passing                  runs
                                                                                         lane-01-place,
                                                                                         top-01-place
   ================================ ==================================================== ==============

The table above records the trial netlist. The layout, sign-off and
project checks since then are listed in the README's results, with the run
of every figure, and the scan shift and BIST simulations on the final
netlists in the design note on them.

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
if the lane synthesizes above 110,000 cells. The first synthesis gave 55,848
cells and the later RTL 66,235, so the lane keeps two heaps.

14 Speed grade of 1.50 GHz
==========================

14.1 Grade
----------

Release 1.4 runs the core clock at 1.50 GHz, a period of 667 ps, for a
sensor of 24.0 Gpixel/s at 16 pixels a cycle, in the functional and BIST
modes. The fabric clock, the TAP clock, the scan clock, the I/O delays in
picoseconds, the throughput in cycles and every other target stay as in
section 6 and the interface specification. Setup uncertainty is the larger
of 3% of the period and 21.5 ps, so 21.5 ps at 667 ps, and hold
uncertainty stays at 8 ps.

The grade is one setting, ``core_period_ps`` in ``constraints/grade.json``.
``scripts/grade.py`` writes it into both constraint files and into
``period_ns`` and ``target_ns`` of ``clk_core`` in both design
descriptions, and ``make check-grade`` fails when any of them disagrees.
The sign-off bench and power run take their period from the design
descriptions, so power and drop are judged at the grade. A second value,
``flow_period_ps``, is the period that synthesis and layout aim at. It
equals the grade unless the grade is missed (section 14.5).

Power on the workload at SS may rise at most 10% above release 1.3: 75.6
mW for the lane (68.73 mW) and 337.9 mW for the top with its lanes (307.2
mW). Dynamic power scales with the frequency, so the same design at 667 ps
would draw about 73.6 mW and 328.8 mW, which leaves about 2.7% for what the
grade adds (hold buffers, faster cells and the register files' write clocks
on leaf nets). The grade therefore changes no data path that switches on
idle cycles beyond the few ports named in section 14.4.

14.2 Paths at 667 ps
--------------------

The routed layouts of release 1.3 were timed with the core clock at 667
ps, with sign-off's extraction, and the lane's RTL was synthesized and
placed at 667 ps with no other change (run speed-01-paths). Every figure
below rests on the SRAMs' typical-only views and is an estimate. The
failing endpoints of each class at SS in the functional mode are listed
below; the BIST mode gives the same classes.

.. table:: Failing classes of release 1.3 at 667 ps, SS (run speed-01-paths)

   ====== =============================== ========= ======= =====================================
   Level  Class                           Endpoints Worst   Path of the worst endpoint
                                          below 0   (ps)
   ====== =============================== ========= ======= =====================================
   lane   heap level 6, register file     95        -27.3   level 7 read data to level 6 write
                                                            data (pop)
   lane   heap level 7, register file     20        -18.1   level 7 read data to its own write
                                                            data (insert)
   lane   heap level 8, register file     39        -17.4   insert entry register to level 8
                                                            write data
   lane   heap level 5, flops             408       -15.5   level 6 read data to level 5 node
                                                            registers (pop)
   lane   strip cutter                    1         -8.2    turned buffer to left base
   top    dealer                          24        -38.3   strip edge through the lane filter to
                                                            ``queue_full``
   top    output stage                    339       -34.9   ``out2_ready`` to the pin register's
                                                            data enables
   top    input buffer                    170       -30.6   ``in_data`` to its pin register,
                                                            through six hold buffers
   top    crossbar                        71        -10.4   one source queue to the next
   ====== =============================== ========= ======= =====================================

Every other class keeps positive slack: in the lane the ports (+6.5 ps),
heap levels 0 to 4 (+7.3 ps and more), the clock gate enables (+8.6 ps),
the definition cache (+14.2 ps), the payload (+15.8 ps), orientation,
stepper, collars and lockup latches; in the top the lane ports (+21.4 ps),
the clock gate enables (+25.6 ps) and the AHB-Lite, TAP, BIST and reset
paths. At the fast corner hold keeps +5.5 ps in the lane and +5.0 ps in the
top. The top's lockup latches at the lanes' scan inputs borrow (section
14.6).

The worst path of each failing class splits as below. Clock is the capture
clock's latency less the launch clock's, both derated, with the common
path's pessimism given back.

.. table:: Worst path of each failing class (ps, run speed-01-paths)

   ================ ====== ===== =========== ============ ===== ===== ===========
   Class            Slack  Clock Launch      Cells        Wire  Setup Port delay
                                 (clock to   (levels)
                                 output)
   ================ ====== ===== =========== ============ ===== ===== ===========
   heap level 6     -27.3  -21.1 239.8 macro 343.7 (13)   13.0  55.0
   heap level 7     -18.1  -6.9  239.8 macro 350.8 (16)   10.9  55.0
   heap level 8     -17.4  -21.2 121.9       459.7 (21)   5.1   55.0
   heap level 5     -15.5  -35.8 239.8 macro 352.0 (16)   12.1  21.6
   strip cutter     -8.2   -13.3 73.0        527.7 (17)   7.3   32.4
   dealer           -38.3  -23.1 89.3        517.0 (20)   24.0  30.7
   output stage     -34.9  -62.1             273.8 (11)   27.3  32.3  285.0
   input buffer     -30.6  -87.0             244.9 (8)    4.8   19.6  320.0
   crossbar         -10.4  -37.3 96.9        475.8 (17)   13.1  33.0
   ================ ====== ===== =========== ============ ===== ===== ===========

The lane's RTL synthesized and placed at 667 ps, with ideal clocks, misses
by 8.5 ps at one end (level 6's read data to its own write data, 239.8 ps
of macro and 359.2 ps of logic and wire), while level 5's node registers
keep +14.0 ps and level 7's read address +21.2 ps. Synthesis and repair
that aim at 667 ps thus recover most of the lane's loss, and the heap's
register-file write data is what remains.

14.3 Heap compare budget at 667 ps
----------------------------------

The compare-and-replace of a register-file level (section 11.1) stays in
one cycle. At 667 ps its budget is the following.

.. table:: Heap compare path at 667 ps

   ================================================ ======= =======
   Item                                             ps      Source
   ================================================ ======= =======
   period                                           667
   setup uncertainty                                -21.5
   macro clock to output, 218 + 10%                 -239.8
   macro setup, 50 + 10%                            -55.0
   clock, derate less the common path, same leaf    -21.1   measured
   compare, select, collar and wire, room           329.6
   write clock skew                                 +40.0   planned
   compare, select, collar and wire, room with skew 369.6
   compare, select, collar and wire, as placed      359.2   measured
   ================================================ ======= =======

Without skew the room of 329.6 ps lies about 30 ps below what the placed
lane needs, and sizing cannot recover it, since the path is already in
SLVT. Each register file has its own read and write clock gates, and
nothing starts at a write clock pin, so the write clocks run 40 ps after
the registers' clock while the read clocks stay on it. Every path from a
read port to a write port then gains the skew, less the late derate on
the skewed branch (about 37 ps of the 40 at SS): level k's read data to
level k's write data (insert) and level k+1's read data to level k's write
data (pop).

The same compare also ends at registers on the registers' clock, which the
skew does not help: the bypass entry of the level above, the next insert
entry, level 5's node registers and the next level's read address. Each of
these ends at a flop's setup of 20 to 45 ps rather than the macro's 55 ps,
so its room is 10 to 35 ps larger than that of the write data. Level 5's
node registers to level 6's read address and level 6's read data back to
level 5's node registers form a two-cycle loop, whose two sides share one
sum of slack; a skew on level 6's read clock would only move slack from
one side to the other, so the read clocks keep no skew. The skew does not
build up from level to level, and the same offset serves levels 6 to 8.
Every endpoint class of the compare, timed on the lane of the 1.3 RTL
routed at 667 ps with the skew (run speed-01-paths, build D), is given
below.

.. table:: Endpoints of the compare from a read port at 667 ps (run speed-01-paths, build D, SS)

   ==================================================== ========= =========
   Endpoint, from a register file's read data           Endpoints Worst (ps)
   ==================================================== ========= =========
   level 5 node registers, from level 6                 2,624     +8.0
   write data of level k, from level k+1 (pop)          128       +8.9
   write data of level k, from level k (insert)         257       +9.5
   bypass entry, from level 6                           56        +9.7
   read address of level 7, from level 6                4         +10.0
   insert entry, from level 6                           84        +11.2
   read address of level 8, from level 7                4         +12.4
   bypass entry, from level 7 and 8                     174       +12.8
   ==================================================== ========= =========

The tree takes the skew without buffers. A write clock gate is fed from
the register leaf's own net, after the leaf buffer, where release 1.3 fed
it from that buffer's input, so the macro's write clock comes one buffer
later than in release 1.3. The skew costs hold on the write ports, whose
inputs need 55 ps of hold at FF with the derate. At FF the offset is the
leaf buffer's fast delay, about 20 ps, and only the write address, write
enable and data paths that start at registers (an insert's own entry, the
clear sweep and the collars' background) can be short. The lane has 780
write port pins (696 data, 72 address, 12 enable). Build D placed 3,793
hold buffers (245 um2, 2.15% of the lane's cell area) against 2,124 in
build C without the skew, which keeps the whole block well under the 7%
bar.

The collars' drive is already merged into the register files' inputs as
an OR behind the functional select (``MERGE_BIST``), so no collar mux lies
on the path. Folding the write side and the operation into the candidates
ahead of the winner select would take two gate levels off the path (about
40 ps in the placed lane). It is held in reserve for a later attempt, since
the skew closes every endpoint class above.

14.4 Plan by class
------------------

The plan for each class of section 14.2 is given below, with the lever
that each uses.

.. table:: Speed plan by class

   ==================== ===========================================================================
   Class                Plan
   ==================== ===========================================================================
   heap levels 5 to 8   synthesis and repair at 667 ps; write clocks of the register files 40 ps
                        after the registers' clock (section 14.3)
   strip cutter         synthesis and repair at 667 ps, which closed it in the placed lane
   lane ports           synthesis and repair at 667 ps, no RTL change (+6.3 ps in build D)
   dealer               ``queue_full`` is found for both outcomes of the write and picked by it, and
                        the lane filter compares the sum of the last column's x with the edges
                        directly, its saturation folded into an OR (RTL, no change in behaviour)
   output stage         the strip's ready pin moves only a read select and two valid bits: the
                        output register pair is written and read in turn (``bex_skid_select``), with
                        the select ahead of the data pins. The outputs kept +33 ps in release 1.3
                        at 667 ps; the select flop drives 129 mux selects along 252 um of pins,
                        about 100 ps with its buffer tree, against the 360.5 ps of an output
   input buffer         the routed repair takes off hold buffers of the fastest flavour on a
                        failing path wherever hold at FF keeps twice its margin without them (+46.8
                        ps of hold at FF in release 1.3 on the worst endpoint)
   crossbar             the register pair behind each lane's crossbar output takes the input word
                        whenever it is empty (``bex_skid_open``), so the lane's valid bit no
                        longer drives its data enables (-18.5 ps through the lane boundary in
                        flat timing); other queues keep ``bex_skid``
   lockup latches       each chain's head ends at a register near its lane's scan input (section
                        14.6)
   boundary paths       the crossbar's source registers above, and repair at 667 ps on both sides
   ==================== ===========================================================================

The SLVT budget stays 25% of cells. Release 1.3 used 20.55% of the whole
block. The lane synthesized at 667 ps holds 15.6% SLVT at its final stage
with the write clock skew (build D) and 20.6% after the tree without it,
so the skew also keeps the SLVT share near that of release 1.3.

The memory BIST runs at speed, in BIST mode at 667 ps, through the
collars and the gated memory clocks. A run now takes 2,852 cycles (section
8.2), so that its done bit, read through the TAP at 50 MHz, comes at the
same point of the TAP's sequence at 1.40 and 1.50 GHz.

14.5 Fallback period
--------------------

If three different, well-founded attempts miss 667 ps, the release period
P is found on the routed databases of the best attempt as 667 ps less the
worst negative setup slack of either level in the functional and BIST
modes at SS, flat timing included, rounded up to the next picosecond. The
flow keeps 667 ps as ``flow_period_ps``, while ``core_period_ps``, sign-off,
the hand-off constraints, the integration notes and the README take P.

A lane port path gains only 45% of a longer period (its outside delay is
55% of the period), a lockup latch's path half of it, and the uncertainty
stays 21.5 ps up to 716.7 ps. So the same databases are timed again at P
(``signoff run --only slack``), and where a path still misses, P grows by
its miss divided by its share of the period (0.45 for a lane port, 0.5 for
a half-period path, 1 otherwise) until every path passes. One full sign-off
of both levels at P confirms it. The power bar is then read per cycle:
power times P at most 75.6 mW times 667 ps for the lane and 337.9 mW times
667 ps for the top with its lanes. The 667 ps grade then stays in the
pending list with its best slack and what limits it.

14.6 Lockup latches
-------------------

A top lockup latch at a lane's scan input opens on the falling edge, so a
path from the chain's last head register that arrives after half the
period borrows from the latch's transparent phase. In release 1.3 at 667 ps
the latch of chain 31 borrows 181 ps: its head ends at a register beside
lane 2's north ports, and eight slew buffers (about 360 ps) carry the bit
to the latch below the lane's scan input on its south edge. The borrowing
is legal, since the latch's window is the whole low phase, but it spends
half a period of margin on a wire that chain order can shorten. Each
chain's head therefore ends at a register near its lane's scan input.
