..  ---------------------------------------------------------------------
..  integration.rst           Hand-off notes for chip integration
..  ---------------------------------------------------------------------

=================================
Grazingland-BEX integration notes
=================================

Grazingland-BEX is delivered as one hard block, ``bex_top``, of
585 x 319.32 um on ASAP7. It contains four placements (``u_lane0`` to
``u_lane3``) of one hardened partition, ``bex_lane``, and 70 SRAM macros. It
runs on three asynchronous clocks, has full scan, memory BIST and a TAP of its
own, and takes its supply from bumps on its M9. Its behaviour at the pins is
given in the interface specification, and its floorplan, clocking and budgets
in the specification.

Each release is signed off under the release bars at both levels, as its
run record gives. The measured figures of the newest release, each with the
run that made it, stand in the README, and this document points there
wherever such a figure belongs.

1 Outline and pins
==================

1.1 Outline
-----------

The outline is a rectangle of 585 x 319.32 um (1.83 to 1, 0.187 mm2) with its
origin at the lower left corner. The block is laid out, checked and handed
over in R0 alone, with the input stream and the strip outputs on its north
edge. The regions inside it are listed below.

.. table:: Regions of bex_top

   ============ ======================== ================ ===================================================
   Region       x (um)                   y (um)           Contents
   ============ ======================== ================ ===================================================
   south band   0 to 585                 0 to 12          AHB-Lite slave and registers, TAP, MBIST
                                                          controller, reset synchronizers, scan heads and
                                                          tails
   west column  0 to 45                  12 to 259.32     both ``fakeram7_256x256`` macros (MY, pins east),
                                                          input buffer control, dealer
   lane i       50 + 135i to 175 + 135i  12 to 259.32     ``u_lane<i>``, 125 x 247.32 um, R0
   channels     175 + 135i to 185 + 135i 12 to 259.32     clock trunk, control to the north band, repeaters
   north band   0 to 585                 259.32 to 319.32 link registers, crossbar centred at x = 315,
                                                          output stage
   ============ ======================== ================ ===================================================

The lanes route their signals on M2 to M6 and the top on M2 to M7. Over the
lanes M7 carries power alone, and M8 and M9 carry power alone over the whole
block. The block uses every layer over its whole area and its abstract blocks
every used layer, so no chip signal may cross it.

1.2 Pins
--------

The 1,006 signal pins are on M5, each 0.024 um wide and 0.6 um long at the
die edge. The input stream and the strip outputs (782 pins) are on the north
edge and the rest (224 pins) on the south edge. No pins are on the east or
west edge. The groups are placed as follows, with x the pin centre.

.. table:: Pin groups of bex_top

   ================================================ ====== ===== ======================== =========
   Group                                            Edge   Pins  x (um)                   Pitch
   ================================================ ====== ===== ======================== =========
   ``in_valid``, ``in_ready``, ``in_data``          north  258   4.0 to 65.7              0.24 um
   ``out0_`` to ``out3_``                           north  524   189.5 to 440.5           0.48 um
   ``ahb_``, ``irq``, ``clk_fabric``,               south  96    3.2 to 48.8              0.48 um
   ``rst_fabric_n``
   ``scan_in``, ``scan_out`` of chains 15i to       south  30    105.6 + 135i to          0.48 um
   15i + 14, under lane i                                  each  119.5 + 135i
   ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``   south  5     179.1 to 181.0           0.48 um
   ``scan_en``, ``rst_core_n``, ``clk_core``        south  3     314.6 to 315.5           0.48 um
   ================================================ ====== ===== ======================== =========

The input bits come first from the west. The strip outputs follow,
interleaved strip by strip in the rasterizer's order: the four valids, the
four readies, the four lasts, then the data bits (``out0_data[0]``,
``out1_data[0]``, ``out2_data[0]``, ``out3_data[0]``, ``out0_data[1]`` and so
on). The north pin order file gives every north pin from west to east with
its x centre and layer. Pin placement reads the same file, so the file and
the abstract agree, and the hand-off check holds them to each other
(section 5).

Every ``bex_lane`` pin is on the lane's north or south edge on M5, with its
supply pins on M6. The lane's pin groups are given in the specification,
section 7.2.

2 Power hook-up
===============

The block has one supply, VDD and VSS, at 0.63 V at the slow corner. Every
bump stands on one 50 um grid of 12 columns and 7 rows, the first at
(25, 10) um, with every 16 um pad inside the die. The rails alternate along
each row and each column, so a bump's four nearest neighbours belong to the
other rail. The bumps are listed below.

.. table:: Bumps

   ===== ======================================= ====== ===== ==================
   Rail  Sites (um), i = 0 to 11, j = 0 to 6     Pitch  Bumps Pad
   ===== ======================================= ====== ===== ==================
   VDD   (25 + 50i, 10 + 50j) with i + j even    50 um  42    16 x 16 um, on M9
   VSS   (25 + 50i, 10 + 50j) with i + j odd     50 um  42    16 x 16 um, on M9
   ===== ======================================= ====== ===== ==================

The supply pins of the abstract are the bumps themselves. Each bump is a
port of its own, made of the pieces of its rail's M9 straps that run under
its pad. Sign-off feeds the same pieces, three points along each strap under
every pad (252 VDD and 378 VSS points). ``scripts/bump_sources.py`` writes
them from the final DEF when the top is built, into
``build/top/final/bump_sources.toml``, which the top's sign-off configuration
includes.

The straps of the top's grid are listed below, with the gap between the VDD
strap and the VSS strap of each pair. M1 and M2 follow the rows as in the
lane.

.. table:: Top power straps

   ====== ==================== ========== ======== ================ ========== ===========================
   Layer  Region               Direction  Width    Pitch, each rail Pair gap   Joins
   ====== ==================== ========== ======== ================ ========== ===========================
   M9     whole die            vertical   1.72 um  50/9 um          1.058 um   bumps, M8
   M8     whole die            horizontal 2.0 um   6.0 um           1.0 um     M7, M9
   M7     over each lane       vertical   0.544 um 1.296 um         0.104 um   every M6 supply pin of the
                                                                               lane, M8
   M7     channels, bands,     vertical   0.544 um 10.8 um          4.856 um   M6, M8
          west column
   M6     top's own regions    horizontal 0.288 um 8.64 um          0.128 um   M5, M7
   M5     top's own regions    vertical   0.12 um  4.32 um          0.096 um   rails, M6
   ====== ==================== ========== ======== ================ ========== ===========================

The M9 straps alternate VDD and VSS every 25/9 um (2.78 um), and nine strap
pairs repeat every 50 um, so every bump column sees the same straps. A VDD
pad stands centred between two VDD straps, 2.78 um either side of its
centre, and covers three VSS straps. A VSS pad stands centred over a VSS
strap with two more 5.56 um either side, and covers two VDD straps. The
chip's bump connection must therefore land on the pieces that the
abstract gives as the bump's port, and never on the other rail's straps. M8
and M9 are as wide as the wide-metal spacing of 1 um allows. Inside each lane
the grid has M5 straps every 4.32 um, M6 straps every 2.16 um (the lane's
supply pins), wide M5 straps of its own over every register file and an M5
pair over the row ends beside every macro.

The static drop limit is 3% per rail at 1.25 times the sustained workload,
from the bumps to the cells. Static drop scales with current, so the two
levels share 2.4% at the workload's power, and the lanes' and the top's drops
add. The shares and the measured figures are listed below, with 1% of the
supply being 6.3 mV.

.. table:: Static drop at the slow corner (0.63 V)

   ========================================== ================= ================= ==============
   Item                                       At the workload   At 1.25 times     Measured
   ========================================== ================= ================= ==============
   lane, from its M6 pins to its cells        0.4% (2.5 mV)     0.5% (3.2 mV)     see README
   top, from the bumps to its cells and the   2.0% (12.6 mV)    2.5% (15.8 mV)    see README
   lanes' M6 pins
   block, both levels summed                  2.4% (15.1 mV)    3.0% (18.9 mV)    see README
   left to the chip within the limit          none              none
   ========================================== ================= ================= ==============

The whole of the limit is spent inside the block, so the drop in the package,
the bumps and anything above them is the chip's own and comes on top of the
block's. Power is taken at the slow corner with the activity of the workload
run. Each macro counts its Liberty power plus the fixed figure of the
requirements, so the block's power and current, and with them the drop, are
estimates (section 7).

2.1 Power and clock gating
--------------------------

The power of each level at the sustained workload, at the slow corner, is
given below, as sign-off counts it: each macro at its Liberty power plus
the requirements' fixed figure, each lane at its own run's power.

.. table:: Power at the workload (release 1.5)

   ================== =========== =========== ===============================
   Level              Release 1.4 Release 1.5 Run
   ================== =========== =========== ===============================
   ``bex_lane``       71.6 mW     72.1 mW     release-1.5 (lane sign-off)
   ``bex_top``, own   34.6 mW     35.2 mW     release-1.5 (top sign-off)
   ``bex_top``, all   320.9 mW    323.5 mW    release-1.5 (top sign-off)
   ================== =========== =========== ===============================

From release 1.3 every macro clock is gated on the macro's own access,
and a few banks of load-enabled registers are gated on their load. The
gates are ``ICG`` cells of the kit, listed below by level (specification,
section 10.1). The heap's flop levels carry gates of their own since
release 1.0.

.. table:: Clock gates

   ============================================ ======= ======= =========================
   Gated clock                                  Lane    Top     Enable
   ============================================ ======= ======= =========================
   register file read clock (``rclk``)          12      0       the macro's ``ren_in``
   register file write clock (``wclk``)         12      0       the macro's ``wen_in``
   single-port memory clock (``clk``)           5       2       the macro's ``ce_in``
   stepper word queue, 8 entries of 140 bits    8       0       the entry's load
   definition cache queue and in-flight fields  4       0       the entry's load, an issue
   heap flop levels                             12      0       a write to the level
   ============================================ ======= ======= =========================

Each memory gate (``ICGx8DC``) stands beside its macro's clock pins and
takes the place of the macro's own leaf buffer in the tree, so the macro's
clock arrives with the registers' around it. Every gate's test enable is
``scan_en``, which holds it open in shift. BIST accesses are part of each
memory gate's enable, so BIST runs at speed through the gated clocks.

3 Operation
===========

3.1 Clocks
----------

The block takes three clocks and generates none. The clocks, and the ports
timed to each, are listed below.

.. table:: Clocks at the boundary

   ============== ============ ============ ==================================================
   Pin            Function     Scan         Ports timed to it
   ============== ============ ============ ==================================================
   ``clk_core``   1.50 GHz     200 MHz      ``in_``, ``out0_`` to ``out3_``, ``scan_``
   ``clk_fabric`` 800 MHz      200 MHz      ``ahb_``, ``irq``
   ``tck``        50 MHz       50 MHz       ``tms``, ``tdi``, ``tdo``, ``trst_n``
   ============== ============ ============ ==================================================

The three clocks are asynchronous to each other in the functional and BIST
modes and must be declared so in the chip's constraints. The crossings between
``clk_core`` and ``clk_fabric`` hold while ``clk_core`` runs faster than 4/3 of
``clk_fabric`` (interface specification, section 2). In shift and capture
the tester drives ``clk_core`` and ``clk_fabric`` with one waveform, and the
block is timed with the two as one synchronous clock. The external delays
that the chip must meet at the pins are listed below. They are the limits of
the block's sign-off.

.. table:: External delay at the pins

   ======================================= =================== ======================
   Ports                                   Clock               External delay (max)
   ======================================= =================== ======================
   ``in_valid``, ``in_ready``, ``in_data`` ``clk_core``        320 ps
   ``outN_valid``, ``outN_ready``,         ``clk_core``        285 ps
   ``outN_last``, ``outN_data``
   ``ahb_*``, ``irq``                      ``clk_fabric``      560 ps
   ``tms``, ``tdi``                        ``tck``             10 ns, half a period
   ``tdo``                                 ``tck``, falling    10 ns, half a period
   ``scan_*``                              ``clk_core`` (5 ns) 2.5 ns, half a period
   ======================================= =================== ======================

The minimum external delay is 0 on every port, setup uncertainty is 3% of
the period but never below 21.5 ps, and hold uncertainty is 8 ps. The delays of the stream, strip and
bus ports count from the mean clock arrival at the block's port registers at
the slow corner, not from the clock pin. The scan pins are timed in shift and
capture alone and only bounded in the other modes.

3.2 Resets
----------

The core and fabric resets (``rst_core_n``, ``rst_fabric_n``) are asserted
asynchronously and released inside the block on the second rising edge of
their own clock, so the chip may drive them from any source with a clean
edge. ``trst_n`` resets the TAP directly, whether ``tck`` runs or not, and its
path into the TAP is held to half a ``tck`` period, like ``tms``. A reset of
one domain alone leaves the others running. What each does at the ports is
given in the interface specification, section 9. After a core reset
``in_ready`` stays low for at least 128 core cycles while the heaps clear.

3.3 Modes and constraints
-------------------------

The block is signed off in four modes. ``make handoff`` writes the
constraints of each mode and level as ``build/handoff/sdc/<level>_<mode>.sdc``
from the project's constraint file, read in that mode with the slow corner's
parasitics. The top's files are listed below.

.. table:: Modes and their constraint files

   =========== =========================== ====================== =======================================
   Mode        File                        Core, fabric, tck      Held by case analysis
   =========== =========================== ====================== =======================================
   ``func``    ``sdc/bex_top_func.sdc``    667 ps, 1.25 ns, 20 ns test mode 0, BIST mode 0, ``scan_en`` 0
   ``shift``   ``sdc/bex_top_shift.sdc``   5 ns, 5 ns, 20 ns      test mode 1, BIST mode 0
   ``capture`` ``sdc/bex_top_capture.sdc`` 5 ns, 5 ns, 20 ns      test mode 1, BIST mode 0
   ``bist``    ``sdc/bex_top_bist.sdc``    667 ps, 1.25 ns, 20 ns test mode 0, BIST mode 1, ``scan_en`` 0
   =========== =========================== ====================== =======================================

Test mode and BIST mode are registers of the TAP, held at their outputs, and
BIST mode also at the last stage of its two synchronizers. Because the port
budgets count from the registers' clock arrival, each written file gives them
with a reference pin, the clock pin of a register whose arrival stands for the
mean. The lane's files (``sdc/bex_lane_<mode>.sdc``) are written the same way
from the lane's own constraints.

The clock gates need no constraint of their own. Each is a kit cell with a
clock-gating setup and hold check on its enable in its Liberty view, so
the timer checks every gate's enable against the clock at the gate, in
every mode. In shift and capture ``scan_en`` is left free, so its path from
the pin to every scan enable and every gate's test enable is timed with
setup and hold at the scan clock, and the gates pass the clock in both
modes. Some timers, OpenSTA among them, stop the clock at a gate whose test
enable is held at 1, so the chip's own shift-mode timing should leave
``scan_en`` free as well. The worst enable slacks of each level, mode and
corner, and the slack of ``scan_en``, stand in the README.

3.4 Host rules
--------------

The block reaches one record every two cycles on each strip output only for
streams that meet the conditions of the interface specification, section 6.
The host software that fractures and bins the mask data must follow the
rules below.

.. table:: Host rules

   ======================================================= ==========================================
   Rule                                                    Reason
   ======================================================= ==========================================
   Place the strip edges so that the strips of each band   A band drains at the pace of its largest
   carry the same number of pieces.                        strip on every output.
   Keep each band within twice as many words as the        The dealer takes one word a cycle.
   previous band has records on a strip.
   Split a cell that spans the swath at the strip edges,   One lane expands the cell, and its one link
   so that each part is referenced from its own strip.     to the crossbar limits every output to one
                                                           record in four cycles.
   After a core reset, read ``CTRL`` once ``in_ready`` is  A core reset near a swath start may or may
   high and set ``CFG_VALID`` again if it is clear.        not clear ``CFG_VALID``.
   Let the input and the strip outputs go idle before      BIST mode stops the functional ports.
   loading BIST_RUN, and reset the core after a BIST run.
   ======================================================= ==========================================

3.5 Speed grades
----------------

Releases 1.4 to 1.6 are the 1.50 GHz grade: ``clk_core`` at 667 ps in the
functional and BIST modes, for a sensor of 24.0 Gpixel/s at 16 pixels a
cycle. Releases 1.0 to 1.3 are the 1.40 GHz grade (714 ps). The grade is
one setting, ``core_period_ps`` in ``constraints/grade.json``, which
``scripts/grade.py write`` puts into both constraint files (the Tcl
variable ``core_grade_period``, in ps) and into ``period_ns`` and
``target_ns`` of ``clk_core`` in both design descriptions; ``make
check-grade`` fails when any of them disagrees. The hand-off constraint
files are written from it, so ``make handoff`` gives 667 ps in
``sdc/*_func.sdc`` and ``sdc/*_bist.sdc``.

The external delays at the pins stay in picoseconds as in section 3.1, so
the block's own share of each port path shrinks with the period: an input
of the stream leaves 667 - 320 - 21.5 = 325.5 ps to its first register, a
strip output 667 - 285 - 21.5 = 360.5 ps from its last. Setup uncertainty
is 21.5 ps at both grades (3% of the period but never below 21.5 ps). Hold
is unchanged.

.. table:: The block at the two grades

   ================================== ======================== ========================
   Item                               1.50 GHz (release 1.5)   1.40 GHz (release 1.3)
   ================================== ======================== ========================
   ``clk_core`` period                667 ps                   714 ps
   setup uncertainty                  21.5 ps                  21.5 ps
   power, lane, workload at SS        72.1 mW                  68.7 mW
   power, block, workload at SS       323.5 mW                 307.2 mW
   BIST run, start to done            2,852 cycles, 1.90 us    2,596 cycles, 1.85 us
   ================================== ======================== ========================

An integrator who runs release 1.5 at 1.40 GHz sets ``core_period_ps``
to 714 and runs ``scripts/grade.py write``, or sets ``core_grade_period``
to 714 in the hand-off constraint files. Every setup check then loosens
by 47 ps, or by its share of 47 ps where a port budget or a half period
scales with the period; hold, the uncertainty of 21.5 ps and the clock
gates' checks do not change, so the 1.50 GHz sign-off covers the 1.40 GHz
grade. The BIST run then takes 2,852 cycles, 2.04 us. Dynamic power
scales with the frequency, so at 1.40 GHz the block draws about 667/714 of
its dynamic power at 1.50 GHz.

4 Test access
=============

4.1 TAP
-------

The block has its own IEEE 1149.1 TAP on ``tck`` and ``trst_n``, with a 4-bit
instruction register that captures ``0001`` and no boundary register, which
belongs to the chip's pad ring. Its instructions are listed below, as in the
interface specification, section 10.

.. table:: TAP instructions

   ============= ====== ======== ============================================================
   Instruction   Code   Register Effect
   ============= ====== ======== ============================================================
   IDCODE        0001   32 bits  reads ``0x60BE0001`` in release 1.6; selected after reset
   SCAN_MODE     0010   bypass   test mode high while this is the instruction
   BIST_RUN      0011   bypass   on Update-IR: BIST mode high and one BIST run starts
   BIST_STATUS   0100   71 bits  bit 0 BIST done, bits 70:1 per-macro fail bits (section 4.3)
   BYPASS        1111   1 bit    any code not listed also selects BYPASS
   ============= ====== ======== ============================================================

``tdo`` changes on the falling edge of ``tck``. A new instruction and the test
and BIST modes take effect on the falling edge in Update-IR, as IEEE 1149.1
requires.

4.2 Scan
--------

There are 60 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain i runs
through a share of the top's flops, then lane chain i mod 15 of lane i div 15,
then a second share of the top's flops. Scan shift runs at up to 200 MHz on
``clk_core`` and ``clk_fabric`` with ``scan_en`` high, after the TAP has
loaded SCAN_MODE. Clock gates are transparent in shift. The pin timing in
shift, with the strobe window of ``scan_out`` in the last quarter of the
period, is given in the interface specification, section 11. The kit's scan
flop has only an inverted output, so the data inverts at every cell along a
chain.

The chains are stitched by location after placement, so their lengths and
order come from the layout. Each level writes a chain report,
``scan_chains.txt``, beside its placed design. The top's 60 chains hold
1,168 to 1,187 cells (1.6% apart), the lane's 988 included, with 132 lockup
latches at lane ports and changes of clock. They are listed below, with the
first cell after ``scan_in[i]`` and the last cell before ``scan_out[i]``, by
their names in the final netlist. The table is generated by
``scripts/chain_table.py`` from ``build/top/place/scan_chains.txt``.

.. table:: Scan chains of bex_top

   ===== ===== ============================================================= ===========================================================
   Chain Cells First cell                                                    Last cell
   ===== ===== ============================================================= ===========================================================
   0     1,168 ``u_dealer.request_age[1]$_SDFFE_PP0P_``                      ``u_ahb_regs.irq$_SDFF_PP0_``
   1     1,168 ``u_in_buffer.u_bank_even.u_collar.read_data[223]$_DFFE_PP_`` ``u_ahb_regs.edges[1]$_SDFFE_PP0P_``
   2     1,168 ``u_in_buffer.u_bank_even.u_collar.read_data[19]$_DFFE_PP_``  ``u_ahb_regs.edges[41]$_SDFFE_PP0P_``
   3     1,168 ``u_dealer.pass_word[1][18]$_DFFE_PP_``                       ``u_ahb_regs.edges[24]$_SDFFE_PP0P_``
   4     1,168 ``u_in_buffer.write_ptr[5]$_SDFF_PP0_``                       ``u_ahb_regs.cfg_request$_SDFFE_PP0P_``
   5     1,168 ``u_in_buffer.u_bank_odd.u_collar.read_data[84]$_DFFE_PP_``   ``u_ahb_regs.counts[4]$_SDFFE_PP0P_``
   6     1,168 ``u_dealer.extent_origin[10]$_DFFE_PP_``                      ``u_ahb_regs.counts[5]$_SDFFE_PP0P_``
   7     1,174 ``u_dealer.held_opcode[2]$_DFFE_PP_``                         ``u_ahb_regs.counts[31]$_SDFFE_PP0P_``
   8     1,177 ``u_in_buffer.hold_data[96]$_DFFE_PP_``                       ``u_ahb_regs.counts[23]$_SDFFE_PP0P_``
   9     1,178 ``u_in_buffer.pin_data[11]$_DFFE_PP_``                        ``u_ahb_regs.counts[41]$_SDFFE_PP0P_``
   10    1,178 ``u_in_buffer.out_entry[3][106]$_DFFE_PP_``                   ``u_ahb_regs.counts[54]$_SDFFE_PP0P_``
   11    1,178 ``g_ref[0].u_ref_near.spare_data[71]$_DFFE_PP_``              ``u_ahb_regs.counts[32]$_SDFFE_PP0P_``
   12    1,178 ``g_ref[0].u_ref_near.main_data[88]$_DFFE_PP_``               ``u_status_snap.count_q[36]$_SDFF_PP0_``
   13    1,178 ``u_dealer.g_lane[0].u_queue.main_data[132]$_DFFE_PP_``       ``u_status_snap.count_q[56]$_SDFF_PP0_``
   14    1,178 ``u_dealer.g_lane[0].u_queue.main_data[20]$_DFFE_PP_``        ``u_status_snap.count_q[35]$_SDFF_PP0_``
   15    1,178 ``u_dealer.held_payload[94]$_DFFE_PP_``                       ``u_status_snap.count_q[52]$_SDFF_PP0_``
   16    1,178 ``u_dealer.queue_word[5][72]$_DFFE_PP_``                      ``u_mbist_ctrl.settle[1]$_SDFFE_PP0P_``
   17    1,178 ``u_dealer.queue_word[5][112]$_DFFE_PP_``                     ``u_mbist_ctrl.settle[5]$_SDFFE_PP0P_``
   18    1,178 ``u_dealer.product_mid[1]$_DFFE_PP_``                         ``u_mbist_ctrl.state[0]$_SDFFE_PP0P_``
   19    1,178 ``u_dealer.filter_edge[2][13]$_SDFFE_PP0P_``                  ``u_mbist_ctrl.element[1]$_SDFFE_PP0P_``
   20    1,178 ``u_dealer.g_lane[3].u_queue.spare_data[96]$_DFFE_PP_``       ``u_mbist_ctrl.element[2]$_SDFFE_PP0P_``
   21    1,178 ``u_dealer.g_lane[2].u_queue.spare_data[91]$_DFFE_PP_``       ``u_mbist_ctrl.cmd[10]$_SDFFE_PP0P_``
   22    1,178 ``u_dealer.queue_word[5][53]$_DFFE_PP_``                      ``u_mbist_ctrl.address[1]$_SDFFE_PP0P_``
   23    1,178 ``g_ref[1].u_ref_near.main_data[121]$_DFFE_PP_``              ``u_mbist_ctrl.address[7]$_SDFFE_PP0P_``
   24    1,178 ``g_ref[1].u_ref_near.spare_data[5]$_DFFE_PP_``               ``u_mbist_ctrl.address[6]$_SDFFE_PP0P_``
   25    1,178 ``g_ref[1].u_ref_near.main_data[32]$_DFFE_PP_``               ``u_mbist_ctrl.address[3]$_SDFFE_PP0P_``
   26    1,178 ``u_dealer.g_lane[1].u_queue.spare_data[64]$_DFFE_PP_``       ``lane_cmd[12]$_DFF_P_``
   27    1,178 ``u_dealer.queue_word[0][2]$_DFFE_PP_``                       ``lane_cmd[23]$_DFF_P_``
   28    1,178 ``u_dealer.queue_word[7][3]$_DFFE_PP_``                       ``lane_cmd[20]$_DFF_P_``
   29    1,178 ``u_dealer.g_lane[2].u_queue.main_data[8]$_DFFE_PP_``         ``lane_cmd[17]$_DFF_P_``
   30    1,178 ``u_dealer.g_lane[3].u_queue.main_data[106]$_DFFE_PP_``       ``lane_cmd[34]$_DFF_P_``
   31    1,178 ``g_ref[2].u_ref_near.main_data[139]$_DFFE_PP_``              ``lane_cmd[27]$_DFF_P_``
   32    1,178 ``u_crossbar.g_source[0].u_near.spare_data[94]$_DFFE_PP_``    ``lane_cmd[31]$_DFF_P_``
   33    1,178 ``g_ref[3].u_ref_near.spare_data[18]$_DFFE_PP_``              ``lane_cmd[33]$_DFF_P_``
   34    1,178 ``g_ref[3].u_ref_near.spare_data[129]$_DFFE_PP_``             ``u_crossbar.g_dest[1].u_near.spare_data[60]$_DFFE_PP_``
   35    1,178 ``u_crossbar.g_dest[1].u_near.spare_data[67]$_DFFE_PP_``      ``u_crossbar.g_source[0].u_near.main_data[60]$_DFFE_PP_``
   36    1,178 ``u_crossbar.g_source[0].u_near.main_data[43]$_DFFE_PP_``     ``u_crossbar.g_dest[0].u_near.spare_data[60]$_DFFE_PP_``
   37    1,178 ``u_crossbar.g_dest[0].u_near.spare_data[30]$_DFFE_PP_``      ``u_crossbar.g_source[1].u_near.main_data[60]$_DFFE_PP_``
   38    1,178 ``u_crossbar.g_source[1].u_near.main_data[56]$_DFFE_PP_``     ``u_crossbar.g_source[0].u_queue.spare_data[63]$_DFFE_PP_``
   39    1,178 ``u_crossbar.g_source[0].u_queue.main_data[63]$_DFFE_PP_``    ``u_out_stage.g_strip[1].u_pins.main_data[99]$_DFFE_PP_``
   40    1,178 ``u_out_stage.g_strip[1].u_pins.spare_data[101]$_DFFE_PP_``   ``u_crossbar.g_source[0].u_queue.main_data[42]$_DFFE_PP_``
   41    1,178 ``u_crossbar.g_dest[1].u_stage.spare_data[63]$_DFFE_PP_``     ``u_crossbar.g_source[1].u_near.main_data[26]$_DFFE_PP_``
   42    1,178 ``u_crossbar.g_source[1].u_near.main_data[35]$_DFFE_PP_``     ``u_crossbar.g_dest[0].u_stage.spare_data[37]$_DFFE_PP_``
   43    1,178 ``u_crossbar.g_dest[0].u_stage.spare_data[39]$_DFFE_PP_``     ``u_crossbar.g_dest[0].u_stage.spare_data[53]$_DFFE_PP_``
   44    1,178 ``u_crossbar.g_dest[0].u_stage.main_data[53]$_DFFE_PP_``      ``u_crossbar.g_dest[1].u_stage.spare_data[69]$_DFFE_PP_``
   45    1,178 ``u_crossbar.g_dest[1].u_stage.spare_data[105]$_DFFE_PP_``    ``lane_cmd[47]$_DFF_P_``
   46    1,178 ``u_crossbar.g_source[1].u_queue.main_data[77]$_DFFE_PP_``    ``lane_cmd[41]$_DFF_P_``
   47    1,178 ``u_crossbar.g_dest[2].u_stage.main_data[99]$_DFFE_PP_``      ``lane_cmd[42]$_DFF_P_``
   48    1,178 ``u_crossbar.g_dest[2].u_near.main_data[55]$_DFFE_PP_``       ``lane_cmd[44]$_DFF_P_``
   49    1,178 ``u_crossbar.g_dest[3].u_stage.main_data[54]$_DFFE_PP_``      ``u_crossbar.g_source[3].u_queue.main_data[95]$_DFFE_PP_``
   50    1,178 ``u_crossbar.g_source[3].u_queue.spare_data[95]$_DFFE_PP_``   ``u_crossbar.g_source[2].u_queue.main_data[82]$_DFFE_PP_``
   51    1,178 ``u_crossbar.g_source[2].u_queue.main_data[51]$_DFFE_PP_``    ``u_crossbar.g_source[2].u_near.main_data[115]$_DFFE_PP_``
   52    1,178 ``u_crossbar.g_source[2].u_queue.spare_data[49]$_DFFE_PP_``   ``u_crossbar.g_source[2].u_near.main_data[75]$_DFFE_PP_``
   53    1,178 ``u_crossbar.g_source[2].u_near.main_data[77]$_DFFE_PP_``     ``u_crossbar.g_source[2].u_near.spare_data[33]$_DFFE_PP_``
   54    1,178 ``u_crossbar.g_source[2].u_near.main_data[20]$_DFFE_PP_``     ``u_out_stage.g_strip[3].u_pins.main_data[20]$_DFFE_PP_``
   55    1,178 ``u_out_stage.g_strip[3].u_pins.spare_data[25]$_DFFE_PP_``    ``u_out_stage.g_strip[3].u_pins.spare_data[55]$_DFFE_PP_``
   56    1,186 ``u_out_stage.g_strip[3].u_pins.spare_data[63]$_DFFE_PP_``    ``u_out_stage.g_strip[3].u_pins.main_data[88]$_DFFE_PP_``
   57    1,187 ``u_out_stage.g_strip[3].u_pins.main_data[80]$_DFFE_PP_``     ``u_crossbar.g_dest[3].u_near.main_data[93]$_DFFE_PP_``
   58    1,187 ``u_crossbar.g_dest[3].u_near.spare_data[61]$_DFFE_PP_``      ``u_crossbar.g_dest[3].u_near.spare_data[42]$_DFFE_PP_``
   59    1,187 ``u_crossbar.g_dest[3].u_near.main_data[60]$_DFFE_PP_``       ``u_crossbar.g_source[3].u_near.spare_data[37]$_DFFE_PP_``
   ===== ===== ============================================================= ===========================================================

The lane's 15 chains hold 988 cells each. Each ends in a lockup latch
(``g_chain[i].u_lockup.u_latch``) that drives the lane's ``scan_out[i]``
while ``clk_core`` is low. They are listed below. The table is generated by
``scripts/chain_table.py`` from ``build/lane/place/scan_chains.txt``.

.. table:: Scan chains of bex_lane

   ===== ===== ============================================================================================ =============================================================================================
   Chain Cells First cell                                                                                   Last cell
   ===== ===== ============================================================================================ =============================================================================================
   0     988   ``u_sorter.overflow_count[13]$_DFFE_PP_``                                                    ``u_sorter.g_heap[0].g_present.u_heap.g_flop_level[5].node_data[22][17]$_DFFE_PP_``
   1     988   ``u_sorter.g_heap[0].g_present.u_heap.g_flop_level[5].node_data[24][17]$_DFFE_PP_``          ``u_sorter.g_heap[1].g_present.u_heap.g_flop_level[5].node_data[4][22]$_DFFE_PP_``
   2     988   ``u_sorter.g_heap[1].g_present.u_heap.g_flop_level[5].node_data[10][12]$_DFFE_PP_``          ``u_sorter.g_heap[0].g_present.u_heap.g_flop_level[5].g_prefetch.written_entry[16]$_DFF_P_``
   3     988   ``u_sorter.g_heap[0].g_present.u_heap.g_flop_level[5].node_data[17][7]$_DFFE_PP_``           ``u_sorter.g_heap[0].g_present.u_heap.g_flop_level[5].node_data[4][34]$_DFFE_PP_``
   4     988   ``u_sorter.g_heap[0].g_present.u_heap.g_flop_level[5].node_data[8][34]$_DFFE_PP_``           ``u_sorter.g_heap[0].g_present.u_heap.g_flop_level[4].node_data[15][36]$_DFFE_PP_``
   5     988   ``u_sorter.g_heap[0].g_present.u_heap.g_flop_level[4].node_data[4][36]$_DFFE_PP_``           ``u_sorter.g_heap[1].g_present.u_heap.g_flop_level[4].node_data[2][14]$_DFFE_PP_``
   6     988   ``u_sorter.g_heap[1].g_present.u_heap.g_flop_level[4].node_data[13][29]$_DFFE_PP_``          ``u_sorter.g_heap[1].g_present.u_heap.pop_hole[1][5]$_DFF_P_``
   7     988   ``u_sorter.g_heap[1].g_present.u_heap.pop_hole[1][3]$_DFF_P_``                               ``u_sorter.g_heap[0].g_present.u_heap.g_flop_level[2].g_prefetch.prefetch_entry[14]$_DFF_P_``
   8     988   ``u_sorter.g_heap[0].g_present.u_heap.g_flop_level[2].node_data[0][14]$_DFFE_PP_``           ``u_orient.s1_value[3][11]$_DFFE_PP_``
   9     988   ``u_orient.s1_value[3][9]$_DFFE_PP_``                                                        ``u_sorter.g_heap[0].g_present.u_heap.g_payload[0].u_sram.u_collar.read_data[61]$_DFFE_PP_``
   10    988   ``u_sorter.g_heap[0].g_present.u_heap.g_payload[0].u_sram.u_collar.read_data[48]$_DFFE_PP_`` ``u_sorter.g_heap[1].g_present.u_heap.g_payload[0].u_sram.u_collar.read_data[72]$_DFFE_PP_``
   11    988   ``u_sorter.g_heap[1].g_present.u_heap.g_payload[0].u_sram.u_collar.read_data[53]$_DFFE_PP_`` ``u_strip_cut.c_right[1][12]$_DFFE_PP_``
   12    988   ``u_strip_cut.c_right[0][11]$_DFFE_PP_``                                                     ``u_strip_cut.e_low_edge[18]$_DFFE_PP_``
   13    988   ``u_strip_cut.d_low_edge[17]$_DFFE_PP_``                                                     ``u_xout_port.spare_data[40]$_DFFE_PP_``
   14    988   ``u_xout_port.spare_data[68]$_DFFE_PP_``                                                     ``u_ref_port.spare_data[73]$_DFFE_PP_``
   ===== ===== ============================================================================================ =============================================================================================

4.3 Memory BIST
---------------

A BIST run covers all 70 macros with March C- and a second descending read
of the zeros background at the core clock, and ends within 3,000 core
cycles of BIST_RUN's Update-IR (2,852 cycles from the start to done in the
controller's unit testbench). Every run starts by clearing the
fail bits, so a second run loaded while BIST mode is still high reports its
own result. BIST_STATUS then shifts out the done bit first and one fail bit
per macro, 1 for a macro that failed. While BIST mode is high the input and
the strip outputs stop, so the chip lets them go idle before it loads
BIST_RUN. The core must be reset before functional use after a BIST run, and
a core reset during a run ends it with done low.

The status register takes the done bit, then the input buffer's two fail
bits, then the 17 fail bits of each lane, lane 0 first. The fields are listed
below.

.. table:: BIST_STATUS fields

   ========== ========================================================================
   Bits       Contents
   ========== ========================================================================
   0          BIST done
   1          ``u_in_buffer.u_bank_even.g_256x256.u_macro`` (``fakeram7_256x256``)
   2          ``u_in_buffer.u_bank_odd.g_256x256.u_macro`` (``fakeram7_256x256``)
   3 to 19    ``u_lane0``, lane fail bits 0 to 16
   20 to 36   ``u_lane1``
   37 to 53   ``u_lane2``
   54 to 70   ``u_lane3``
   ========== ========================================================================

Lane fail bit k of lane n is BIST_STATUS bit 3 + 17n + k. A lane's fail bits
hold the definition cache, the four payload macros, then the register files of
heap 0 and of heap 1, each heap from level 6 to level 8 with the left sibling
first. Each bit's macro is listed below by its instance path under
``u_lane<n>``.

.. table:: Lane fail bits

   ======== ========================================================================================== ====================== ==============
   Lane bit Macro instance under ``u_lane<n>``                                                         Macro                  Status bits,
                                                                                                                              lanes 0 to 3
   ======== ========================================================================================== ====================== ==============
   0        ``u_def_cache.u_sram.g_256x128.u_macro``                                                   ``fakeram_256x128``    3, 20, 37, 54
   1        ``u_sorter.g_heap[0].g_present.u_heap.g_payload[0].u_sram.g_256x128.u_macro``              ``fakeram_256x128``    4, 21, 38, 55
   2        ``u_sorter.g_heap[0].g_present.u_heap.g_payload[1].u_sram.g_256x128.u_macro``              ``fakeram_256x128``    5, 22, 39, 56
   3        ``u_sorter.g_heap[1].g_present.u_heap.g_payload[0].u_sram.g_256x128.u_macro``              ``fakeram_256x128``    6, 23, 40, 57
   4        ``u_sorter.g_heap[1].g_present.u_heap.g_payload[1].u_sram.g_256x128.u_macro``              ``fakeram_256x128``    7, 24, 41, 58
   5        ``u_sorter.g_heap[0].g_present.u_heap.g_macro_level[6].g_side[0].u_sram.g_32x46.u_macro``  ``fakeregfile_32x46``  8, 25, 42, 59
   6        ``u_sorter.g_heap[0].g_present.u_heap.g_macro_level[6].g_side[1].u_sram.g_32x46.u_macro``  ``fakeregfile_32x46``  9, 26, 43, 60
   7        ``u_sorter.g_heap[0].g_present.u_heap.g_macro_level[7].g_side[0].u_sram.g_64x64.u_macro``  ``fakeregfile_64x64``  10, 27, 44, 61
   8        ``u_sorter.g_heap[0].g_present.u_heap.g_macro_level[7].g_side[1].u_sram.g_64x64.u_macro``  ``fakeregfile_64x64``  11, 28, 45, 62
   9        ``u_sorter.g_heap[0].g_present.u_heap.g_macro_level[8].g_side[0].u_sram.g_128x64.u_macro`` ``fakeregfile_128x64`` 12, 29, 46, 63
   10       ``u_sorter.g_heap[0].g_present.u_heap.g_macro_level[8].g_side[1].u_sram.g_128x64.u_macro`` ``fakeregfile_128x64`` 13, 30, 47, 64
   11       ``u_sorter.g_heap[1].g_present.u_heap.g_macro_level[6].g_side[0].u_sram.g_32x46.u_macro``  ``fakeregfile_32x46``  14, 31, 48, 65
   12       ``u_sorter.g_heap[1].g_present.u_heap.g_macro_level[6].g_side[1].u_sram.g_32x46.u_macro``  ``fakeregfile_32x46``  15, 32, 49, 66
   13       ``u_sorter.g_heap[1].g_present.u_heap.g_macro_level[7].g_side[0].u_sram.g_64x64.u_macro``  ``fakeregfile_64x64``  16, 33, 50, 67
   14       ``u_sorter.g_heap[1].g_present.u_heap.g_macro_level[7].g_side[1].u_sram.g_64x64.u_macro``  ``fakeregfile_64x64``  17, 34, 51, 68
   15       ``u_sorter.g_heap[1].g_present.u_heap.g_macro_level[8].g_side[0].u_sram.g_128x64.u_macro`` ``fakeregfile_128x64`` 18, 35, 52, 69
   16       ``u_sorter.g_heap[1].g_present.u_heap.g_macro_level[8].g_side[1].u_sram.g_128x64.u_macro`` ``fakeregfile_128x64`` 19, 36, 53, 70
   ======== ========================================================================================== ====================== ==============

Payload macro 0 of a heap holds slots 0 to 255 and macro 1 the rest. Side 0
of a register-file level is the left sibling. The map follows the RTL
(``bex_top``, ``bex_lane``, ``bex_sorter``, ``bex_heap``), and the planted
fault of the BIST run on the final netlists, in level 7, side 1 of heap 1 in
lane 2, sets exactly bit 51.

5 Hand-off views
================

``make handoff`` builds the views of both levels in ``build/handoff/`` from
the final files of each level, which it never rebuilds. The GDS and the final
netlist are copies of the files that the level flow wrote and sign-off read,
taken only if they are newer than the level's database. The views are listed below, with ``<level>`` standing for
``bex_top`` and ``bex_lane``.

.. table:: Hand-off views

   =================================== ===================================================================
   File                                Contents
   =================================== ===================================================================
   ``gds/<level>.gds``                 layout streamed by the level flow from its final DEF, the lane
                                       merged into the top, every SRAM macro an empty cell
   ``lef/<level>.lef``                 abstract with outline, signal pins and every used layer blocked,
                                       with supply pins on M6 for the lane and at the bumps on M9 for
                                       the top
   ``lib/<level>_SS.lib``, ``_TT``,    timing view at each corner, written one corner a session
   ``_FF``                             without driving cells, an estimate (section 7)
   ``verilog/<level>.v``               final netlist (the lane's without fill, decaps and taps)
   ``verilog/<level>.pg.v``            supply netlist, with VDD and VSS on every instance, fill, decaps
                                       and taps included, for the chip's LVS
   ``spef/<level>_SS.spef``, ``_TT``,  parasitics at each corner, each an extraction of its own with the
   ``_FF``                             one RC rule set of sign-off
   ``sdc/<level>_<mode>.sdc``          constraints of each mode (section 3.3)
   ``pins/north_pins.txt``             north pin order of ``bex_top``, west to east, with x and layer
   ``manifest.tsv``                    one row a file with its level, corner or mode, size, SHA-256 and
                                       note, and the black boxes of each GDS in its header
   =================================== ===================================================================

``make handoff-check`` runs ``scripts/check_handoff.py``, which holds every
view of a level to the ports of its final netlist. It compares the port names
and directions of the supply netlist (with VDD and VSS added), the abstract,
and the Liberty view of every corner. It requires the abstract's supply pins
to be VDD and VSS alone, on M6 for the lane and M9 for the top, and the SDC of
every mode to name only netlist ports and to reach all of them. It requires
the pin order file to give the abstract's north pins in the same order, within
2 nm of the same x and on the same layer, and it checks every file's size and
SHA-256 against the manifest. The GDS is not read by this check, and LVS
compares it with the netlist (section 6).

``make handoff-check-bad`` builds two damaged copies of the views, every other
file a link to the built one, and requires the check to fail on each. In the
first, bus bit ``trap_data[5]`` of the lane's fast Liberty view is renamed
``trap_data_5``. In the second, ``out0_data[0]`` and ``out0_data[1]`` are
exchanged in the pin order. On the release's layouts (run release-1.0)
``make handoff`` wrote 29 files (1.1 GB), ``make handoff-check`` passed on
them, and ``make handoff-check-bad`` failed on each damaged copy as
required.

The kit has no layout for any of its SRAM macros, so the 70 macros stay black
boxes in the GDS, as empty cells with their own names. They are listed below.
The chip either places the memory supplier's layouts in these cells, or keeps
them as black boxes in its own DRC and LVS, as the block's sign-off does.

.. table:: Black-box macros

   ======================== ============ =============================================== =====
   Macro                    Words x bits Where                                           Count
   ======================== ============ =============================================== =====
   ``fakeram7_256x256``     256 x 256    input buffer, west column of the top            2
   ``fakeram_256x128``      256 x 128    definition cache and four payload macros a lane 20
   ``fakeregfile_32x46``    32 x 46      heap level 6, four a lane                       16
   ``fakeregfile_64x64``    64 x 64      heap level 7, four a lane                       16
   ``fakeregfile_128x64``   128 x 64     heap level 8, four a lane                       16
   total                                                                                 70
   ======================== ============ =============================================== =====

The kit gives these macros a typical Liberty view alone, which every corner
of the block's own Liberty views reads. Every arc of those views that passes
through a macro is timed from it with a 10% derate, so the hand-off Liberty
views are estimates wherever a macro path sets them.

6 LVS of four identical lanes
=============================

The four lanes are one cell placed four times, and many of their bus bits are
built alike bit for bit, so the top's netlist holds large groups of symmetric
nets. A comparison that settles such groups by structure can pair bus bits in
a permuted order, or miss a real exchange of two of them. The block is
therefore built, checked and handed over so that every port pairs by name.
The background documents are listed below, each cited by its title, in
English, and by its sections.

[L1]
   "OpenLANE LVS pin mismatch: locating and fixing netgen's Top level cell
   failed pin matching", sections 1 and 2 (the mismatch row of the pin table,
   and the two checks). The pins of a cell pair by name, not by position, so
   bus bits listed in another order still pair. Pin matching is judged apart
   from the devices, which can be equivalent while the result fails.

[L2]
   The same document, section 5 (prevention). A port is renamed in every file
   at once and never in one alone.

[L3]
   "Property errors found / Circuits do not match: reading a netgen LVS report
   and its three root causes", sections 3 and 4 (telling the causes apart,
   and checking the fix). Two exchanged pins leave the device and net counts
   equal and fail only as a mismatch of connections. A match that is not
   unique means that symmetric parts pair in more than one way.

[L4]
   "LVS: permuted bus bits", an LVS community thread. Symmetric bus bits were
   settled by property values before pin names and reported as permuted
   mismatches, which came and went with the number of antenna diodes.

[L5]
   "Netgen subcircuit set-up", an LVS community thread. Circuits with the
   same name in both netlists are matched to each other, and cell names that
   agree give a clearer comparison.

The block is checked, and must be integrated, with the rules below.

* Every port of ``bex_top`` and ``bex_lane`` carries a text label in the GDS
  with its exact netlist name, bus index included, so that ports pair by name
  [L1].
* Port names are the same in the RTL, the netlists, the abstracts, the
  Liberty views, the constraints, the GDS and the pin order file, and are
  never renamed in one of them alone [L2]. The hand-off check holds every
  view but the GDS to this (section 5).
* ``bex_lane`` keeps one cell name in the layout and in the netlists, so that
  the four lanes match as cells and their pins pair by name, not by
  structure [L4, L5].
* The chip's LVS reads the block's GDS and its supply netlist. A comparison
  against the abstract gives false opens.

Both levels' LVS passed in their release runs (run release-1.0), with the
macros as black boxes taken from their LEF pins and, at the top, the lanes
as black boxes with their own GDS judged by the lane's run. A pass alone
does not show that the lanes' pins were paired by name. The top's sign-off
configuration therefore declares a release fault
(``lane0_strip_bits_exchanged``). It runs ``scripts/fault_swap_bits.py`` on
a copy of the final DEF, which exchanges the nets of two bits of
``u_lane0``'s strip output bus (``trap_data[0]`` and ``trap_data[1]``) and
leaves every wire where it is, and lvs must then fail with shorts. The two
bits are symmetric, so only a comparison that pairs the lane's pins by name
reports them [L3]. In the top's release run, lvs caught it with 2 shorts
between the two exchanged nets (run release-1.0).
``make handoff-lvs-fault`` writes the same copy to
``build/handoff/lvs-fault/6_final.def``.

7 Metal-only changes
====================

The block carries spare cells and metal-programmable revision cells, so a
change of function that fits them is made in metal and vias alone, on the
base layers of an earlier release. Release 1.2 was made so on the base of
release 1.1, and release 1.6 on the base of release 1.5. Releases 1.3, 1.4
and 1.5 are new bases on all layers, with spare islands and revision cells
as before, and a trial change on each shows that the metal-only stage still
works (runs eco-03-top-trial, eco-04-top-trial and release-1.5). The spare
islands, their contents and their grid are given in the specification,
section 9.5, and their places in the maps of run spares-01-plan.

7.1 The change in the RTL
-------------------------

The RTL stays the one source of the function. A change is first written
there, in the interface specification and in the testbench, behind the ECO
level of the package (``bex_pkg::ECO_LEVEL``, from the macro
``BEX_ECO_LEVEL``). The RTL's default is the newest level, 6 from release
1.6. The layout's base is synthesized at its own level (``TOP_BASE_LEVEL``
in the top's make file, 5 for the base of releases 1.5 and 1.6), so a later
level leaves the base's netlist, and with it the base's layout, unchanged
byte for byte. The RTL's own level is then synthesized apart, into
``build/top/synth_eco``, as the reference of the change. Releases 1.1 and
1.2 are built from their own commits (README), whose make files hold the
levels and the stage of their time.

7.2 The ECO stage
-----------------

``make top`` builds the routed base in ``build/top/base`` and then runs the
metal-only stage on it, which writes the final layout of release 1.6 to
``build/top/final``. ``make top-trial-eco`` makes a trial change on that
final layout. The trial moves the revision from 6 to 7 and is not released.
A change has two parts.

- A plan names the nets that the change joins, the spare cells and the
  revision ties. The plan of release 1.6 (``flow/top/status_plan.tcl``)
  takes one spare cell of the base, an AND-type gate that joins the outputs
  of two synchronizers of ``bex_ahb_regs`` (the core's reset state and the
  core reset pin) ahead of every user of the first, and the revision ties
  of bits 0 and 1 of ``ID`` and of the IDCODE's version. For release 1.2
  ``scripts/eco_plan.py`` found the nets on the base's netlist by the
  function that they compute, from a bit-parallel simulation over random
  register states, and confirmed each one over every state of the
  registers and ports that its cone reads. The trial's plan
  (``flow/top/trial_plan.tcl``) finds its port buffer, spare and ties on
  the final layout's database.
- ``flow/top/eco.tcl`` opens the routed base, reconnects the spares and the
  revision ties, removes the wires of every net whose pins changed, routes
  those nets again incrementally and writes the final views. No cell is
  added, removed, resized or moved, and no fill is touched.

A used spare flop takes its clock from the clock net of the nearest
register of its domain, and its reset through a gate ahead of D, as every
reset of the core is synchronous. A revision bit changes when its tie-high
and tie-low exchange their wires.

7.3 Checks of a change
----------------------

The checks of a metal-only change are listed below, as they run for
release 1.6.

.. table:: Checks of a metal-only change

   ================================ ================================================
   Check                            Command and what it shows
   ================================ ================================================
   base layers and instances        ``make eco-base-compare`` with the base and the
                                    change as inputs: every layer below M1 equal by
                                    XOR, every instance with its master, place and
                                    orientation (checks, section 11)
   function of the change           ``make top-equiv``: the final netlist equal to
                                    the RTL at the change's level, with the
                                    register hints of the base's synthesis, since
                                    the change adds no register
   sign-off                         a ``[frozen]`` section in the top's
                                    configuration that names the base as its start
                                    (base layers, placement, pins, pin order,
                                    outline, ports),
                                    and the RTL's own synthesis at the change's
                                    level as the reference of the final layout
   timing                           the stage's routed figures and sign-off's
   scan and BIST                    ``make gate`` on the final netlist
   ================================ ================================================

Release 1.2, at its own commit, checked its function in two steps instead:
the RTL at its level equal to its own synthesis, and that netlist equal to
the changed one, gate for gate. Its ``[frozen]`` section named the base of
release 1.1 as its start in the same way.

A change near a clock gate must keep three things. A spare flop takes
its clock from a register of the same gated clock as the logic it serves:
on a gated net it clocks only when the gate opens, and on the free tree it
clocks on every cycle. No load is added to a gate's output, since each
memory gate's strength and its place in the tree were chosen for the one
macro pin that it drives. A gate's enable keeps its path from registers,
and a changed enable is timed at SS and FF in every mode before it is
released, since the gate is clocked one buffer ahead of the registers that
launch its enable.

A spare flop that a change uses stays off the scan chains, so its register
is not tested by scan. The lane's spares were reached by a trial change
that was not released (run eco-02-lane-trial).

8 Estimates and open items
==========================

8.1 Estimates
-------------

The kit's SRAM macros have a typical Liberty view alone. Every path that
starts or ends at a macro is timed from that view with a 10% derate, at
every corner, and the macros' power comes from the same view. The figures
that rest on it are estimates, and are listed below.

.. table:: Figures that rest on the macros' typical views

   ========================================================== =================================== ============
   Figure                                                     Rests on                            Value
   ========================================================== =================================== ============
   setup and hold at SS and FF of both levels, every mode     macro timing arcs, 10% derate       see README
   flat timing across the hierarchy                           macro timing arcs, 10% derate       see README
   hand-off Liberty views of both levels, SS, TT and FF       macro timing arcs, 10% derate       see README
   block power and current at the workload                    macro Liberty power plus the        see README
                                                              requirements' fixed figures
   static drop of the lane, the top and both summed           the power above                     see README
   ========================================================== =================================== ============

8.2 Open items
--------------

Both levels are signed off under the release bars, with nothing open in
either sign-off configuration (runs release-1.1 and release-1.2). The items
below remain outside the sign-off.

.. table:: Open items

   =================================================== =================================
   Item                                                Figure
   =================================================== =================================
   surviving mutants that no port-level test can show  lane 2 of 50, top 1 of 50, each
                                                       argued in run verify-03-bist-faults
   figures that rest on the macros' typical views      section 8.1
   =================================================== =================================
