..  ---------------------------------------------------------------------
..  sorter.rst                Lane sorter and heap datasheet
..  ---------------------------------------------------------------------

=================
Lane sorter
=================

1 Design
========

``bex_sorter`` takes the pieces and band-end markers that the crossbar
delivers to its lane and returns the pieces band by band, each band in
increasing key, on the lane's strip output. It holds two ``bex_heap``
instances (``HEAP_COUNT`` = 2, from the package's ``HEAPS``). Band b goes to
heap b modulo 2, so one heap fills while the other drains. A filling heap
takes one insert a cycle and a draining heap gives one record every second
cycle, so the next band finishes filling while the current one drains and
the output does not pause at a band switch.

Each heap holds 511 entries on nine levels. An entry is 42 bits: the 32-bit
key in bits [40:9], the 9-bit payload slot in bits [8:0] and the valid bit
in bit 41. The 128-bit record itself stays in the heap's payload memory at
its slot.

The storage of one heap is listed below.

.. table:: Heap storage

   ========= ========= ======================================= ==========================
   Levels    Entries   Storage                                 Clocking
   ========= ========= ======================================= ==========================
   0 to 5    63        flops                                   one ``bex_clock_gate`` a level
   6         64        two ``fakeregfile_32x46`` (left, right) ``clk``
   7         128       two ``fakeregfile_64x64``               ``clk``
   8         256       two ``fakeregfile_128x64``              ``clk``
   payload   511       two ``fakeram_256x128`` (slots 0 to 255 ``clk``
                       low, 256 to 510 high)
   ========= ========= ======================================= ==========================

A register-file level keeps sibling pairs: the word at pair address p holds
node 2p in the left macro and node 2p+1 in the right macro, so one read
gives both children of node p on the level above.

2 Heap pipeline
===============

A heap either fills or drains, never both. An insert enters at the root in
any cycle and a pop in every second cycle, and each operation moves down one
level a cycle. Every level does its compare and its write in the one cycle,
so an operation never waits for one ahead of it.

An insert follows the path to node n+1 of the one-based heap order, where n
is the heap's size. At level m it compares its carried entry with the node
on that path, writes the smaller into the node and carries the larger down.
It stops after the level of its own slot, where the node is empty. Its read
address for a register-file level is known from the size before it starts,
so it is presented one level early from a register.

A pop takes the root and sinks the hole that it leaves. At level m the hole
holds a node index h. The level compares the two children of h, read as one
sibling pair from level m+1, writes the smaller valid child into h, and
presents the read address of that child's own pair to level m+2. An invalid
entry compares above every key, so the hole ends at a leaf with its valid
bit cleared. Nothing moves up from the bottom of the heap, so every
dependency between operations runs forward to later levels.

The stages below are in cycles after the operation enters at the root.

.. table:: Heap pipeline stages

   ====== ====================================== ================================== =======================================
   Cycle  Insert                                 Pop                                Register-file read presented
   ====== ====================================== ================================== =======================================
   0      compare and write the root, write the  root leaves, payload read, lift    none
          payload at slot n, prefetch level 1    from level 1
   1 to 4 compare and write level 1 to 4,        lift from level 2 to 5             pop at cycle 4: level 6
          prefetch level 2 to 5
   5      compare and write level 5              lift from level 6 into level 5     insert: level 6, pop: level 7
   6      compare and write level 6              lift from level 7 into level 6     insert: level 7, pop: level 8
   7      compare and write level 7              lift from level 8 into level 7     insert: level 8
   8      compare and write level 8              clear the leaf in level 8          none
   ====== ====================================== ================================== =======================================

Operations are spaced as follows.

.. table:: Operation spacing of one heap

   ======================= =========================== ===================================================
   First operation         Next operation              Least spacing
   ======================= =========================== ===================================================
   insert                  insert                      1 cycle
   pop                     pop                         2 cycles
   insert                  pop                         2 cycles (``pop_ready`` is low in the cycle after an insert)
   pop                     insert                      1 cycle
   ======================= =========================== ===================================================

An insert and a pop never enter in one cycle. With these spacings no two
operations use one register-file port in one cycle.

3 Same-edge bypass
==================

With the spacings above, an operation reads a register-file level on the
same edge on which the operation ahead of it writes that level. The level
keeps the entry that it writes in a bypass register, together with its side
(left or right macro). In the write cycle the level also compares the pair
address that it writes with the pair address that is being read, and
registers the match. For a pop the read address depends on the decision of
the level above, so both candidate addresses (2h and 2h+1) are compared
with the write address and the decision only picks one registered input of
the match.

In the next cycle the level compares the macro outputs and the bypass entry
side by side. A pop computes the right-below-left, bypass-below-left and
right-below-bypass results together, and the registered match and side
select one. An insert compares its carried entry with the left output, the
right output and the bypass entry. No multiplexer or comparator lies in
series ahead of the comparisons.

The flop levels 1 to 5 treat an insert the same way. Its node is read into
a prefetch register one cycle early, the entry written to that level on the
same edge is kept beside it, and a registered match picks one of the two
compare results. A pop reads the pair of a flop level through an AND-OR
multiplexer whose select is the hole index kept one-hot, so no decoder lies
ahead of its compare.

The critical path of a register-file level is: macro clock to output, the
42-bit comparisons, the decision, the one-hot winner select and the write
data or read address pins of the macros on the level above or below. The
BIST collar drive enters this select as one more OR term (section 6).

4 Clear sweep
=============

After every core reset, and whenever ``bist_mode`` falls, each heap writes
zero to every word of its six register files, all in parallel, for 128
cycles (address 0 to 127, taken modulo each macro's depth). The flop levels
clear their valid bits in the same cycles. While ``bist_mode`` is high the
sweep waits at address 0. The heap's ``init_done`` rises after the sweep,
and the sorter's ``init_done`` is high when both heaps are done. ``in_ready``
rises on the edge after ``init_done``, which is the 129th rising edge after
``rst_n`` rises, so the first item can be taken in the cycle that follows.

5 Register-file behaviour
=========================

The register-file models have registered reads and overwriting writes. Both
ports of a register file are clocked by ``clk``. A read and a write of one
address on the same edge return the word held before that edge, and the
write is seen by reads on later edges. The heap never uses the read data of
such a collision, because the registered match selects the bypass entry
instead, so the heap is correct whatever a macro returns in that case. The
write mask is held at all ones.

The single-port models return read data after the clock edge of the read and
keep ``rd_out`` unchanged during a write.

6 BIST collars
==============

Every macro sits behind ``bex_sram_sp`` or ``bex_sram_rf``, each with a
``bex_bist_collar``. The collar registers a command whose address is below
its macro's depth, drives the macro from that register in the next cycle,
registers the read data on the edge after the read edge, and compares that
register with the background in the cycle that follows. The register keeps
the macro's clock to output apart from the wide compare. A mismatch in any
bit sets the sticky ``bist_fail``, which is visible four edges after the
command was presented. Every collar control register is held clear while
``bist_mode`` is low, which also serves as its reset. The read data register
is loaded only for a compared read and needs no clear. A command with both
read and write set only writes on a single-port macro, and on a register
file it reads the old word and writes the new one.

``bex_sram_sp`` multiplexes the macro inputs with ``bist_mode``.
``bex_sram_rf`` does the same by default. With ``MERGE_BIST`` set it passes
the functional inputs straight to the macro and gives the collar's drive on
extra outputs, which are zero outside BIST mode. The heap uses this form and
ORs those outputs into its own one-hot input logic, whose functional terms
are zero in BIST mode because the heap's pipeline is held empty there.

The extra ports of ``bex_sram_rf`` are listed below.

.. table:: Extra ports of ``bex_sram_rf``

   ================= ===== ============== ===================================================
   Port              Dir   Width          Function
   ================= ===== ============== ===================================================
   ``bist_read``     out   1              collar read enable, zero outside BIST mode
   ``bist_write``    out   1              collar write enable, zero outside BIST mode
   ``bist_address``  out   log2(DEPTH)    collar address, zero when no command applies
   ``bist_wdata``    out   WIDTH          background, all ones only when writing ones
   ================= ===== ============== ===================================================

The sorter's ``bist_fail`` bits are mapped as follows.

.. table:: Sorter ``bist_fail`` bits

   ========= =========================================================
   Bits      Macro
   ========= =========================================================
   0, 1      heap 0 payload, low and high
   2, 3      heap 1 payload, low and high
   4 to 15   level macros: bit 4 + 6 x heap + 2 x (level - 6) + side,
             side 0 for the left sibling
   ========= =========================================================

7 Band control
==============

Items arrive on ``in_data`` in the lane link format and are registered once.
A marker sets the flag of its source and band. A piece is inserted into the
heap of its band, or dropped and counted in ``overflow_count`` when that
heap holds 511 entries. The count is 16 bits, saturates at 65535 and is
cleared only by a core reset.

Band b is complete when all four sources' band-b markers have arrived. The
sorter drains the bands in order, starting at band 0 after a reset. While
the oldest band is complete it issues one record every second cycle, a pop
of that band's heap or, when the heap is empty, one empty band record. The
record that empties the heap, or the empty band record, carries ``last``. On
that issue the band's flags clear, the drain moves to the next band, and
``open_band`` advances by one.

``open_band`` is the drain band plus ``HEAP_COUNT`` - 1, modulo 4. With two
heaps it is 1 after reset and moves to b+1 when the last pop of band b-1 has
entered its heap. The crossbar then passes bands ``open_band`` - 1 and
``open_band``. With one heap it is 0 after reset and moves to b+1 when the
last pop of band b has entered, so the crossbar passes only the band being
filled, and the next band waits until the heap has drained. One heap
therefore halves the throughput.

A record reaches a two-entry output buffer on the second edge after its
issue, so ``out_valid`` rises two cycles after the issue. The buffer's head
register drives ``out_valid``, ``out_data`` and ``out_last`` directly. A
record is issued only while the buffer holds at most one record, so the
buffer never overflows and the outputs stay unchanged while ``out_ready`` is
low.

While ``bist_mode`` is high the band control, the output buffer and the heap
pipelines are held in reset, and ``in_ready`` and ``out_valid`` are low from
the first edge after ``bist_mode`` rises. The core must be reset before
functional use after BIST.

8 Figures for verification
==========================

The figures below are exact.

.. table:: Sorter figures

   ======================================= =================================================
   Item                                    Figure
   ======================================= =================================================
   heap capacity                           511 entries; the 512th piece of a band is dropped
   insert rate                             one piece a cycle, either heap
   drain rate                              one record every 2 cycles, across band switches
   ``in_ready`` after reset release        high after the 129th rising edge
   issue to ``out_valid``                  2 cycles
   ``open_band`` after reset               1 with two heaps, 0 with one
   BIST command to ``bist_fail``           4 edges
   ======================================= =================================================
