..  ---------------------------------------------------------------------
..  interface.rst             Ports, records, registers and ordering
..  ---------------------------------------------------------------------

==============================
Grazingland-BEX interface
==============================

1 Overview
==========

Grazingland-BEX takes a stream of 256-bit input words from the host, expands
the array references in it into trapezoids, cuts every trapezoid at the three
strip edges, and returns the pieces on four 128-bit strip outputs, band by
band and in increasing key within each band. The block has three clock
domains (``clk_core``, ``clk_fabric``, ``tck``), each with its own reset.

All figures below are exact and are the ones that the testbench and the
reference model check. Coordinates are 20-bit unsigned values, and every sum
and difference of coordinates is taken modulo 2\ :sup:`20`. The host keeps
every final coordinate of every piece inside 0 to 2\ :sup:`20` - 1 without
wrap, and the result is not specified when it does not.

2 Top-level ports
=================

The ports of ``bex_top`` are listed below. A port is synchronous to the clock
in its column and follows the timing budget of the specification. The three
clocks are asynchronous to each other, and ``clk_core`` must run faster than
4/3 of ``clk_fabric`` (above 1.07 GHz with ``clk_fabric`` at 800 MHz) for the
crossings between them to hold (the specification, section 6.1).

.. table:: Top-level ports

   =================== ===== ====== =========== ==========================================
   Port                Dir   Width  Clock       Function
   =================== ===== ====== =========== ==========================================
   ``clk_core``        in    1                  core clock, 1.50 GHz
   ``clk_fabric``      in    1                  fabric clock, 800 MHz
   ``rst_core_n``      in    1      async       core reset, active low
   ``rst_fabric_n``    in    1      async       fabric reset, active low
   ``in_valid``        in    1      clk_core    input word valid
   ``in_ready``        out   1      clk_core    input word accepted when both are high
   ``in_data``         in    256    clk_core    input word (section 4)
   ``outN_valid``      out   1      clk_core    strip N record valid, N = 0 to 3
   ``outN_ready``      in    1      clk_core    strip N record accepted when both are high
   ``outN_last``       out   1      clk_core    last record of a band
   ``outN_data``       out   128    clk_core    trapezoid record (section 3)
   ``ahb_hsel``        in    1      clk_fabric  AHB-Lite slave select
   ``ahb_haddr``       in    12     clk_fabric  byte address
   ``ahb_htrans``      in    2      clk_fabric  transfer type
   ``ahb_hwrite``      in    1      clk_fabric  write when high
   ``ahb_hsize``       in    3      clk_fabric  transfer size
   ``ahb_hburst``      in    3      clk_fabric  burst type, not used
   ``ahb_hprot``       in    4      clk_fabric  protection, not used
   ``ahb_hwdata``      in    32     clk_fabric  write data
   ``ahb_hready``      in    1      clk_fabric  bus ready
   ``ahb_hreadyout``   out   1      clk_fabric  slave ready
   ``ahb_hrdata``      out   32     clk_fabric  read data
   ``ahb_hresp``       out   1      clk_fabric  ERROR when high
   ``irq``             out   1      clk_fabric  interrupt, active high
   ``tck``             in    1                  test clock, 50 MHz
   ``trst_n``          in    1      async       TAP reset, active low
   ``tms``             in    1      tck         TAP mode select
   ``tdi``             in    1      tck         TAP data in
   ``tdo``             out   1      tck         TAP data out, changes on the falling edge
   ``scan_en``         in    1      clk_core    scan shift enable
   ``scan_in``         in    60     clk_core    scan chain inputs
   ``scan_out``        out   60     clk_core    scan chain outputs
   =================== ===== ====== =========== ==========================================

3 Trapezoid record
==================

A trapezoid has a horizontal bottom base at ``y_bottom`` and a horizontal top
base at ``y_top``, with ``y_top`` > ``y_bottom``. Its left side runs from
(``x_bottom_left``, ``y_bottom``) to (``x_top_left``, ``y_top``) and its right
side from (``x_bottom_right``, ``y_bottom``) to (``x_top_right``, ``y_top``).
Each side is vertical or at 45 degrees, so ``x_top_left`` - ``x_bottom_left``
and ``x_top_right`` - ``x_bottom_right`` are each -h, 0 or +h, where h is
``y_top`` - ``y_bottom``. A base may have zero length (a triangle), and
``x_bottom_left`` <= ``x_bottom_right`` and ``x_top_left`` <= ``x_top_right``.

.. table:: Trapezoid record fields

   ============ ================== ==========================================
   Bits         Field              Meaning
   ============ ================== ==========================================
   [127:120]    ``tag``            carried unchanged from the cell definition
   [119:100]    ``y_bottom``       bottom base
   [99:80]      ``y_top``          top base
   [79:60]      ``x_bottom_left``  left end of the bottom base
   [59:40]      ``x_bottom_right`` right end of the bottom base
   [39:20]      ``x_top_left``     left end of the top base
   [19:0]       ``x_top_right``    right end of the top base
   ============ ================== ==========================================

The sort key is 32 bits: ``y_bottom`` above the upper 12 bits of
``x_bottom_left`` (record bits [119:100] and [79:68]).

An empty band is sent as one record with ``last`` set, ``y_bottom`` equal to
``20'hFFFFF`` and every other field zero. Its top is below its bottom, so no
trapezoid can take this form.

4 Input words
=============

Every input word carries an opcode in bits [255:252] and its payload in bits
[135:0]. Bits [251:136] are ignored. A word with any other opcode is accepted
and has no effect. The host may change ``in_data`` or lower ``in_valid``
before a word is accepted, and the word taken is the one present at the
accepting edge.

.. table:: Input word opcodes

   ======== ================ ==================================================
   Opcode   Word             Payload
   ======== ================ ==================================================
   0        no operation     none
   1        definition load  [135:128] cache address, [127:0] trapezoid
   2        array reference  table below
   3        band end         none
   4        swath start      none (the strip edges come from the registers)
   ======== ================ ==================================================

A definition load writes one trapezoid of a cell into every lane's 256-entry
definition cache. Its coordinates are two's-complement offsets from the cell
origin, and the order rules of section 3 hold for their signed values. A
definition of zero height gives no piece.

.. table:: Array reference payload

   ========== ================ =================================================
   Bits       Field            Meaning
   ========== ================ =================================================
   [7:0]      ``cell_start``   cache address of the cell's first trapezoid
   [16:8]     ``cell_count``   trapezoids in the cell, 0 to 256 (larger values are not allowed)
   [19:17]    ``orientation``  section 5.2
   [39:20]    ``origin_x``     x of the placement at column 0
   [59:40]    ``origin_y``     y of the placement at row 0
   [71:60]    ``columns``      placements in x, 0 to 4095
   [83:72]    ``rows``         placements in y, 0 to 4095
   [103:84]   ``column_pitch`` x step between columns
   [123:104]  ``row_pitch``    y step between rows
   [135:124]  reserved         ignored
   ========== ================ =================================================

A reference with zero columns, rows or cell count produces nothing. The cell's
trapezoids are read from cache addresses ``cell_start`` to ``cell_start`` +
``cell_count`` - 1, taken modulo 256.

Definition loads take effect in stream order. A reference reads the
definitions that precede it in the stream and never one that follows it, in
every lane and under any back-pressure.

5 Expansion
===========

5.1 Placements and the lane that expands them
---------------------------------------------

The placement at column c and row r has its origin at
(``origin_x`` + c x ``column_pitch``, ``origin_y`` + r x ``row_pitch``).
Both pitches are unsigned, and the host keeps every placement origin inside
the coordinate range without wrap, so column origins never decrease with c.
Strip k covers x from edge k to edge k+1, where edge 0 is 0 and edge 4 is
2\ :sup:`20` - 1 and edges 1 to 3 come from the registers at the swath start.
The host keeps edge 1 <= edge 2 <= edge 3.

Lane k expands exactly the columns whose origin x lies in strip k, taken as
the half-open range [edge k, edge k+1) for k = 0 to 2 and
[edge 3, 2\ :sup:`20`) for k = 3, so that each column is expanded by exactly
one lane. The dealer gives an array reference only to the lanes whose strips
meet the range from ``origin_x`` to ``origin_x`` + (``columns`` - 1) x
``column_pitch``, under the edges of the latest swath start before it in the
stream, and gives a reference with zero columns, rows or cell count to no
lane. Every definition load, band end and swath start goes to every lane. A
reference whose columns spread over several strips is therefore expanded by
several lanes at once.

5.2 Orientation
---------------

Each trapezoid of the cell is turned about the cell origin and then translated
to the placement's origin. The orientation maps a point (x, y) of the cell as
follows.

.. table:: Orientations

   ===== =========== ================= ====================
   Code  Name        Maps (x, y) to    Quarter turn
   ===== =========== ================= ====================
   0     R0          (x, y)            no
   1     R90         (-y, x)           yes
   2     R180        (-x, -y)          no
   3     R270        (y, -x)           yes
   4     MX          (x, -y)           no
   5     MX90        (y, x)            yes
   6     MY          (-x, y)           no
   7     MY90        (-y, -x)          yes
   ===== =========== ================= ====================

Without a quarter turn the four corners are mapped and the record is formed
again from them, so that its bases stay horizontal and its left ends stay on
the left.

With a quarter turn the bases become vertical. The mapped shape is a convex
quadrilateral with two vertical sides, and it is split at the distinct y
values of its four corners into at most three trapezoids with horizontal
bases. Each split piece is the slice of the shape between two consecutive
distinct levels, and a slice of zero height is not produced. Every piece keeps
the tag of its definition.

5.3 Cutting at strip edges
--------------------------

Every trapezoid from the orientation step is cut at the edges of the strips
that it overlaps. For strip k the piece is the part of the trapezoid with x
in the closed range [edge k, edge k+1]. Where a slanted side of the trapezoid
crosses x = edge k or x = edge k+1 strictly between its bases, the piece is
split horizontally at the height of the crossing, so that each part is again a
trapezoid with horizontal bases. The split levels of strip k are therefore the
two bases and the crossings of both slanted sides with that strip's own two
edges, and no other level splits a piece of strip k.

A part is sent only if its area is positive: its height is positive and at
least one of its bases has positive length. A trapezoid that lies exactly on
an edge thus gives no zero-width piece to the strip beside it.

Each piece is sent to the strip that it was cut for, tagged with that strip
and with the band number of its reference.

6 Bands and output order
========================

A band is the stream of references between two band ends, and bands are
numbered from 0 after a core reset. A swath start does not end a band, so the
host sends a band end before it. A swath start may also be the first word
after a core reset, with no band end before it. References before the first
swath start after a core reset are expanded with all three edges at 0. Every
piece of band b on strip k leaves on output k in band b, so a strip output
carries its bands in stream order.

Within a band the records leave in increasing key. The order among records
with equal keys is free. The last record of each band has ``outN_last`` set.
A band with no piece on strip k leaves as one empty band record (section 3).

A record moves when ``outN_valid`` and ``outN_ready`` are both high at a
rising edge of ``clk_core``. Apart from a core reset and the entry into BIST
mode, ``outN_valid`` never falls before its record has moved, and the record
does not change while it waits. ``outN_data`` carries no meaning while
``outN_valid`` is low and may change then. While ``outN_ready`` stays high,
the records of a draining band leave at most two cycles apart.

Over a run of bands the outputs reach one record every two cycles when, for
every band b+1 and with n\ :sub:`b` the record count of band b on each strip,
these hold:

- the strips of band b+1 carry the same number of records, as edges placed to
  share each band's load give;
- band b+1 holds at most 2 n\ :sub:`b` input words;
- each lane needs at most 2 n\ :sub:`b` - 20 cycles for its own part of band
  b+1, counting one cycle for each trapezoid read of its own columns,
  definition load, band end, array reference taken after an idle cycle,
  column below its strip of a reference that it receives, and extra
  orientation slice or cut part;
- no lane's words wait behind more than 22 words that other lanes have not
  yet taken.

A band whose strips differ in size drains at the pace of its largest strip on
every output, because bands complete across all lanes.

``outN_ready`` may be held low for any time. Because a band completes only
when every lane has sent its band-end markers, and the markers to all strips
leave each lane in one queue, a stalled output holds back the other outputs.
They finish at most eight bands beyond the band that waits on the stalled
output, and at most two while that band still has records in its heap. The
bound of eight is reached when the stalled strip's bands are empty or hold one
record each. With ``out1_ready`` held low from reset, every band of strip 1
empty and pieces on the other strips in every band, strip 0 finishes band 8
and strips 2 and 3 band 7 while strip 1 still has band 0 to send. ``in_ready``
then falls. No record is lost, and every output goes on when the stalled one
is released.

A heap holds 511 entries. A piece that arrives for strip k while the band's
heap holds 511 entries is dropped and counted in lane k's overflow count
(section 8). Which pieces are dropped is not specified. The band then carries
exactly 511 of its pieces, in key order, and its band end is unchanged.

7 Configuration registers
=========================

The AHB-Lite slave runs on ``clk_fabric``. It accepts word transfers
(``ahb_hsize`` = 2) at word-aligned addresses. Any other size gets the
two-cycle ERROR response and changes nothing. Every response without an error
is OKAY with no wait state, apart from the cases of section 9. Bursts are
taken as single transfers. Addresses and bits that are not listed read zero
and ignore writes.

.. table:: Register map

   ========= ================ ====== ==================================================
   Address   Register         Access Contents
   ========= ================ ====== ==================================================
   0x000     ``ID``           RO     ``0x42455806``: [31:8] ``0x424558``, [7:0] revision (section 16)
   0x004     ``CTRL``         RW     [0] ``CFG_VALID``: write 1 to set, writing 0 has no effect
   0x008     ``EDGE1``        RW     [19:0] strip edge 1
   0x00C     ``EDGE2``        RW     [19:0] strip edge 2
   0x010     ``EDGE3``        RW     [19:0] strip edge 3
   0x014     ``STATUS``       RO     [3:0] lane k has dropped a piece, [8] core domain in reset,
                                     [9] ``BIST_MODE``, BIST mode is high (section 10)
   0x018     ``IRQ_STATUS``   W1C    [0] a lane's overflow count has grown
   0x01C     ``IRQ_ENABLE``   RW     [0] drives ``irq`` from ``IRQ_STATUS[0]``
   0x020     ``OVERFLOW0``    RO     [15:0] lane 0 overflow count
   0x024     ``OVERFLOW1``    RO     [15:0] lane 1 overflow count
   0x028     ``OVERFLOW2``    RO     [15:0] lane 2 overflow count
   0x02C     ``OVERFLOW3``    RO     [15:0] lane 3 overflow count
   ========= ================ ====== ==================================================

The host writes the three edges and then sets ``CFG_VALID``. While
``CFG_VALID`` is set, a write to an edge register gets the ERROR response and
leaves the edge unchanged. The lock is judged in the write's address phase,
and it also covers a write to ``CTRL`` that sets ``CFG_VALID`` in the data
phase of that same cycle. A transfer that is not a word at a word-aligned
address gets the ERROR response too. A swath start waits in the dealer until
``CFG_VALID`` has crossed into the core domain together with the edges. The
dealer then takes the edges into the swath start, sends it to every lane and
clears ``CFG_VALID``, which the host sees within 8 fabric cycles and 8 core
cycles. The edges of one swath start are thus the ones written before the
``CFG_VALID`` write that it consumed.

The crossing is a four-phase handshake. The fabric raises its request while
``CFG_VALID`` is set and its synchronized copy of the core's acknowledge is
low. The core samples the edges in the first cycle in which its synchronized
request is high, and uses the sample only if the request is still high four
cycles later, which confirms it. This is longer than the synchronizer's delay,
so a fabric reset that cuts the request off in that window discards the
sample. A swath start then takes the configuration and raises the acknowledge,
which the core drops once the synchronized request has fallen. The fabric
clears ``CFG_VALID`` and its request when it sees the acknowledge. A write of
1 made while the previous acknowledge is still high is kept, and its request
rises once the acknowledge has fallen, so one write always serves exactly one
swath start. The host sets ``CFG_VALID`` only when it reads as clear, and a
write of 1 while it is set has no effect. A core reset in the cycles around a
consumption may or may not clear ``CFG_VALID``, so after a core reset the host
reads ``CTRL`` once ``in_ready`` is high and sets ``CFG_VALID`` again if it is
clear.

``irq`` is ``IRQ_STATUS[0]`` and ``IRQ_ENABLE[0]``. ``IRQ_STATUS[0]`` is set
when an overflow count read by the fabric domain is larger than the one read
before it. The first snapshot after a fabric reset only sets the baseline and
sets no interrupt. A write of 1 to clear ``IRQ_STATUS[0]`` in the cycle in
which it is set leaves it set. The counts saturate at 65535 and are cleared
only by a core reset.

8 Status
========

The overflow counts live in the core domain and reach the fabric registers as
a snapshot taken under a synchronized request and acknowledge, so all four
counts of one snapshot belong to one core cycle. A new snapshot reaches the
registers within 40 core cycles plus 8 fabric cycles of a change.

``STATUS`` bit 8 shows the core domain in reset. It reads 1 once
``rst_core_n`` has been asserted for two fabric cycles, whether ``clk_core``
runs or not. It stays 1 after the release until the heaps have cleared their
valid bits, provided that ``clk_core`` has had a rising edge while the pin
was asserted. Both the pin and the core's own reset state reach the fabric
through two-flop synchronizers. While bit 8 is set, every core status field
reads zero (``STATUS[3:0]`` and ``OVERFLOW0`` to ``OVERFLOW3``) and no
snapshot sets ``IRQ_STATUS``.

BIST mode and the heap clear after it are not a core reset and leave bit 8
at 0. The lanes keep their counts through them and the snapshots go on, so
``STATUS[3:0]`` and ``OVERFLOW0`` to ``OVERFLOW3`` keep reading the counts,
and leaving BIST mode does not set ``IRQ_STATUS``.

``STATUS`` bit 9 (``BIST_MODE``) tells the host why the functional ports have
stopped. It is BIST mode (section 10) taken from the ``tck`` domain through a
two-flop synchronizer on ``clk_fabric`` that the fabric reset clears, so it
follows BIST mode two to three fabric cycles late and reads 0 after a fabric
reset until the synchronizer has seen BIST mode. A core reset does not change
it.

9 Resets
========

Each domain has its own reset pin. Each is asserted asynchronously and
released on the second rising edge of its own clock after the pin rises. The
core and fabric domains hold their ready and valid outputs low from the
moment that the pin falls until the release, also when the pin rises again
before the next clock edge. A reset of one domain alone leaves the others
running.

.. table:: Reset of one domain alone

   ============ ===============================================================================
   Reset        Behaviour
   ============ ===============================================================================
   core         Every queue, heap and band counter empties, and the band number restarts at 0.
                ``in_ready`` and every ``outN_valid`` are low. After the release every lane
                clears the valid bits of its heaps' register-file levels (128 cycles), and
                ``in_ready`` rises only after that. Definition caches keep their contents but
                must be loaded again by the host before use. The fabric domain goes on: its
                registers keep their values, ``STATUS`` reads as in section 8, and a
                configuration that is valid is taken again once the core is out of reset.
   fabric       Registers return to their reset values (``CFG_VALID`` clear, edges 0, interrupt
                clear). ``ahb_hreadyout`` and ``ahb_hresp`` are low while the reset is
                asserted. An address phase accepted by this slave during the reset, including
                one sampled on the releasing edge, gets the two-cycle ERROR response starting
                in the first cycle after the release, and changes nothing. A data phase that
                began before the reset is ended the same way. The core domain goes on: the
                swath in progress finishes on the edges it holds, and the next swath start
                waits until the host sets ``CFG_VALID`` again. A configuration request that the
                core had already confirmed (section 7) can still be taken by a waiting swath
                start, and one cut off sooner is discarded. Because the reset clears
                ``CFG_VALID`` either way, whether a swath start that waited with ``CFG_VALID``
                set took it before the reset is not known. The host then resets the core as
                well and sends the stream again.
   TAP          The controller goes to Test-Logic-Reset at once, whether ``tck`` runs or
                not. The instruction becomes IDCODE and the scan and BIST modes are cleared.
   ============ ===============================================================================

The first transfer after a reset may start in the first cycle after the
release: an input word with ``in_ready`` high, and an AHB-Lite address phase
with ``ahb_hreadyout`` high.

The flag that records an AHB-Lite address phase during a fabric reset is not
cleared by the fabric reset alone. It is cleared once both the core and the
fabric resets have been asserted together for three fabric cycles, as at
power-up, whether ``clk_core`` runs or not, and the clear wins, so an address
phase accepted while both resets are asserted gets OKAY after the release and
changes nothing.

10 Test access port
===================

The TAP follows IEEE 1149.1 on ``tck``, with ``trst_n``. Its instruction
register is 4 bits wide and captures ``0001``. There is no boundary register
in this block. ``tdo`` has no enable. It is driven at all times, changes only
on a falling edge of ``tck`` in Shift-IR and Shift-DR, and is low after
``trst_n``. The chip's TDO pad takes its inactive state from the chip's own
TAP controller.

.. table:: TAP instructions

   ============= ====== ======== ============================================================
   Instruction   Code   Register Effect
   ============= ====== ======== ============================================================
   IDCODE        0001   32 bits  reads ``0x60BE0001``: [31:28] version (section 16); selected after reset
   SCAN_MODE     0010   bypass   test mode high while this is the instruction
   BIST_RUN      0011   bypass   on Update-IR: BIST mode high and one BIST run starts
   BIST_STATUS   0100   71 bits  bit 0 BIST done, bits 70:1 per-macro fail bits (below)
   BYPASS        1111   1 bit    any code not listed also selects BYPASS
   ============= ====== ======== ============================================================

BIST mode is high while the instruction is BIST_RUN or BIST_STATUS, so
loading BIST_STATUS alone stops the functional ports too. It is cleared by
any other instruction and by Test-Logic-Reset, and it enters the core domain
through a two-flop synchronizer. The host lets the input and outputs go idle
before it loads either instruction. While BIST mode is high the functional
ports stop: ``in_ready`` and every ``outN_valid`` are low. When BIST mode
falls, the heaps clear their valid bits as after a core reset, and the core
must then be reset before functional use. A core reset during a BIST run ends
the run with ``done`` low, and the run must be started again.

.. table:: BIST_STATUS bits (bit 0 is shifted out first)

   ========== ==============================================================
   Bits       Macro
   ========== ==============================================================
   0          BIST done
   1, 2       input buffer even bank, odd bank
   3 to 19    lane 0: ``bist_fail[0]`` to ``bist_fail[16]``
   20 to 36   lane 1
   37 to 53   lane 2
   54 to 70   lane 3
   ========== ==============================================================

A fail bit is 1 when its macro failed. One BIST run takes March C- followed
by a second, descending read of the zeros background (11 operations a word)
over every macro's own depth and width, with solid backgrounds, at the core
clock. The run starts on the falling edge of ``tck`` in Update-IR of BIST_RUN
and ends within 3,000 core cycles, and done reaches BIST_STATUS through a
two-flop synchronizer on ``tck``. BIST_RUN loaded while a run is in progress
does not restart it.

A complete run leaves every word of every macro at zero, because its last
writes are of the all-zeros background. The host loads the definitions again
after a run. Until it does, every definition cache word reads as zeros, which
has no height, so a reference to it gives no piece.

11 Scan
=======

There are 60 chains from ``scan_in[i]`` to ``scan_out[i]``. Scan shift runs
with SCAN_MODE selected and ``scan_en`` high, at up to 200 MHz on both
``clk_core`` and ``clk_fabric``. The chains are stitched in the layout, so
their lengths and order are given in the integration notes of each release.
A scan shift loads every chained register, so ports and registers are
undefined during and after it, and every domain is reset before functional
use.

In shift the tester drives ``clk_core`` and ``clk_fabric`` with one
waveform of period *T*, so every chain shifts on the rising edge of
``clk_core``, also where it ends in a fabric register. ``scan_en`` and
``scan_in`` change within half a period after a rising edge and are taken at
the next one. Each ``scan_out`` is launched by a rising edge, settles within
half a period and holds up to and including the next rising edge. The tester
strobes it in the last quarter of the period, before the edge that shifts
the chains, which leaves a quarter period of margin after the latest
settling time. No ``scan_out`` follows ``scan_in`` or ``scan_en`` without a
register or latch in between, so each changes only just after an edge of
``clk_core``. The timing at the pins is given below, counted from the
rising edge that launches a bit. Every stable range includes the rising edge
at *T*.

.. table:: Scan pin timing in shift

   ======================== ========== ========== ========== ==================
   Pins                     Change     Stable     Sampled    Sampled at 200 MHz
   ======================== ========== ========== ========== ==================
   ``scan_en``, ``scan_in`` 0 to T/2   T/2 to T   at T       5.0 ns
   ``scan_out``             0 to T/2   T/2 to T   3T/4 to T  3.75 to 5.0 ns
   ======================== ========== ========== ========== ==================

The RTL holds no chain registers, since the layout stitches them, and each of
its chains is a lane's lockup latch alone, open while ``clk_core`` is low.
There ``scan_out`` follows ``scan_in`` from the falling edge on, so it keeps
the strobe window only while ``scan_in`` keeps its own. In every netlist a
lane's ``scan_out`` also leaves such a latch. It changes after the falling
edge, settles within a quarter period of it and holds until the next falling
edge, so it is stable over the same window.

12 Lane ports
=============

``bex_lane`` is hardened once and placed four times. Its ports are listed
below, all on ``clk_core``.

.. table:: Lane ports

   ======================== ===== ====== ==================================================
   Port                     Dir   Width  Function
   ======================== ===== ====== ==================================================
   ``clk_core``             in    1      core clock
   ``rst_n``                in    1      synchronized core reset, active low
   ``lane_id``              in    2      this lane's strip, tied at the top
   ``ref_valid``            in    1      reference link from the dealer
   ``ref_ready``            out   1
   ``ref_data``             in    140    [139:136] opcode, [135:0] payload (section 4)
   ``xout_valid``           out   1      pieces and markers to the crossbar
   ``xout_ready``           in    1
   ``xout_data``            out   133    section 13
   ``xin_valid``            in    1      pieces and markers from the crossbar
   ``xin_ready``            out   1
   ``xin_data``             in    133    section 13
   ``xin_open_band``        out   2      newest band this lane's sorter can take
   ``trap_valid``           out   1      strip output
   ``trap_ready``           in    1
   ``trap_last``            out   1      last record of a band, low while no record waits
   ``trap_data``            out   128
   ``stat_overflow_count``  out   16     pieces dropped since reset, saturating
   ``stat_init_done``       out   1      heaps cleared after reset or BIST
   ``bist_mode``            in    1      BIST owns the macros
   ``bist_cmd_valid``       in    1      one BIST command
   ``bist_cmd``             in    12     section 14
   ``bist_fail``            out   17     sticky fail bit per macro
   ``bist_done``            out   1      end command has passed every collar
   ``scan_en``              in    1      scan shift enable
   ``scan_test_mode``       in    1      test mode
   ``scan_in``              in    15     lane scan chain inputs
   ``scan_out``             out   15     lane scan chain outputs
   ======================== ===== ====== ==================================================

On the reference link a swath start carries edges 1, 2 and 3 in payload bits
[19:0], [39:20] and [59:40]. The reference link carries every definition load,
band end and swath start, and only the array references that the dealer gives
to the lane (section 5.1). A definition load on this link is written into
the lane's cache only after every earlier reference has been read from it.

13 Lane links and the crossbar
==============================

Both lane links carry a 133-bit item: bits [127:0] a trapezoid, [129:128] the
band number modulo 4, [130] a band-end marker, and [132:131] the destination
strip on ``xout`` or the source lane on ``xin``. A marker's trapezoid bits are
zero.

After the last piece of band b, each lane sends one band-end marker of band b
to every destination, strip 0 first. A destination records one marker flag per
source and band, and band b is complete when all four sources have sent their
band-b marker. It drains band b only after band b-1 has drained.

``xin_open_band`` is the newest band that the destination can take. After a
reset both heaps are free and it is 1. It moves to b+1 when the last pop of
band b-1 has entered its heap. The crossbar passes an item of band b to a
destination only when (b - ``xin_open_band``) modulo 4 is 0 or 3, and holds it
at the head of its source's queue otherwise. A held item stops only its own
source. An empty band frees its heap when its empty band record is issued to
the lane's output buffer.

Each destination takes at most one item a cycle, and the crossbar grants its
sources round-robin, starting from the one after the last granted. Items from
one source reach a destination in the order that the source sent them. The
order between sources is free.

14 Memory BIST command
======================

The controller sends one command a cycle to every collar. A collar applies a
command whose address is below its macro's depth and ignores the rest.

.. table:: BIST command fields

   ====== ============================================================
   Bits   Field
   ====== ============================================================
   [7:0]  word address
   [8]    data background, 0 for all zeros, 1 for all ones
   [9]    read and compare with the background
   [10]   write the background
   [11]   end of run, no access
   ====== ============================================================

A command with bits [11:9] all zero is a clear. The controller sends one at
the start of every run, and it clears every collar's fail bit, every lane's
``bist_done`` and the input buffer's done.

A collar sets its sticky fail bit when a compared read differs from the
background in any bit. The fail bits and ``bist_done`` are held clear while
``bist_mode`` is low and are cleared by the clear command, so every run starts
clean, also a second run loaded while BIST mode is still high.

15 Where requests meet
======================

.. table:: Shared resources and their outcome

   ================================= ===========================================================
   Case                              Outcome
   ================================= ===========================================================
   cache load against cache read     The load waits in stream order until every earlier reference
                                     of the lane has read the cache, so reads see only earlier
                                     loads.
   input buffer bank conflict        A write and a read that meet on one bank give the bank to
                                     the read. The write waits one cycle in a holding register,
                                     so the buffer still takes one word and gives one word each
                                     cycle, at one cycle more latency.
   equal keys                        Records with equal keys leave in any order within their band.
   crossbar arbitration              Round-robin per destination (section 13). Order is kept per
                                     source.
   AHB-Lite during a core reset      Transfers complete normally. Core status reads zero.
   AHB-Lite during a fabric reset    ``ahb_hreadyout`` low, and ERROR after release (section 9).
   edge write while CFG_VALID is set ERROR response, edge unchanged.
   heap overflow                     Pieces past 511 are dropped and counted (section 6).
   empty band                        One empty band record with ``last`` set (section 3).
   swath start before CFG_VALID      The swath start waits in the dealer, and every later word
                                     waits behind it.
   ================================= ===========================================================

16 Revisions
============

The revision is read in the low byte of ``ID`` and in the version field of
the IDCODE. It counts every release that software may need to tell apart:
a new base on all layers takes the next revision, and so does a metal-only
change of function, while a metal-only change that keeps the function
keeps the revision. The ECO level of the package sets the revision to the
level, adds ``STATUS`` bit 9 from level 2 and counts the core reset pin into
``STATUS`` bit 8 from level 6. No other function depends on it. The
revisions of the releases are listed below.

.. table:: Revisions

   ======== ======== ============== ============== ==========================================
   Release  Revision ``ID``         IDCODE         Function
   ======== ======== ============== ============== ==========================================
   1.0      1        ``0x42455801`` ``0x10BE0001`` first release
   1.1      1        ``0x42455801`` ``0x10BE0001`` the function of 1.0
   1.2      2        ``0x42455802`` ``0x20BE0001`` ``STATUS`` bit 9 (``BIST_MODE``) added
   1.3      3        ``0x42455803`` ``0x30BE0001`` the function of 1.2 on a new base with gated clocks
   1.4      4        ``0x42455804`` ``0x40BE0001`` the 1.50 GHz grade on a new base, BIST of 11 operations a word
   1.5      5        ``0x42455805`` ``0x50BE0001`` ready and valid outputs held low through
                                                   the synchronized core reset, the bus's
                                                   pending flag cleared by the core reset
                                                   pin, BIST mode leaving ``STATUS[8]`` and
                                                   the counts as they are, no piece from a
                                                   zero-height definition, on a new base
   1.6      6        ``0x42455806`` ``0x60BE0001`` ``STATUS[8]`` set while the core reset
                                                   pin is asserted, also with ``clk_core``
                                                   stopped, in metal on the base of 1.5
   ======== ======== ============== ============== ==========================================
