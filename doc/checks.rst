..  ---------------------------------------------------------------------
..  checks.rst                Project layout checks and their figures
..  ---------------------------------------------------------------------

=============================
Grazingland-BEX layout checks
=============================

1 Checks
========

The checks below hold the final layouts of both levels to the targets of the
specification that the sign-off command does not judge. Each is a short
Python script in ``scripts/`` that reads a final DEF, the flow's own reports
or the sign-off command's output, and prints one line per figure, a ``FAIL``
line per miss and a verdict. A missing or unreadable input fails the check.
None of them builds anything, so each runs on whatever the last build left.

.. table:: Layout checks

   ==================== ========================= ================================================= =============================
   Check                Script                    Limit                                             Source
   ==================== ========================= ================================================= =============================
   SLVT share           ``check_slvt.py``         at most 25% of cells, each level and the whole    specification, section 11.3
                                                  block
   hold buffer area     ``check_hold_buffers.py`` under 7% of cell area, each level and the whole   specification, section 11.3
                                                  block
   lane utilization     ``check_utilization.py``  63% at the start, at most 75% final               specification, section 9.1
   channels             ``check_channels.py``     at most 12 um beside every lane                   specification, section 9.2
   north pin order      ``check_pin_order.py``    input first from the west, then the strip         specification, section 7.1
                                                  outputs interleaved strip by strip
   summed static drop   ``check_ir_sum.py``       3% per rail at 1.25 times the workload, so 2.4%   specification, section 10
                                                  at the workload's power, both levels together
   route gate           ``check_ci_gate.py``      no router DRC violation and no negative setup or  requirements, Verification
                                                  hold slack that ``signoff/pending`` does not list and sign-off
   ==================== ========================= ================================================= =============================

The make targets and the inputs that they read by default are listed below.
Every input is a make variable, so a check can be pointed at another build.
``make -k checks`` runs all but the route gate, ``make check-gate`` runs the
gate of both levels, and the reports go to ``build/checks/``.

.. table:: Make targets

   ======================== ===================================================================
   Target                   Inputs (variable, default)
   ======================== ===================================================================
   ``check-slvt``           ``CHECK_TOP_DEF`` (``build/top/final/6_final.def``),
                            ``CHECK_LANE_DEF`` (``build/lane/final/bex_lane.def``)
   ``check-hold-buffers``   the same
   ``check-utilization``    ``CHECK_LANE_DEF``, ``CHECK_LANE_NETLIST``
                            (``build/lane/synth/bex_lane.v``), ``flow/lane/config.tcl``
   ``check-channels``       ``CHECK_TOP_DEF``, ``flow/top/config.tcl``
   ``check-pin-order``      ``CHECK_TOP_DEF``
   ``check-ir-sum``         ``CHECK_LANE_SIGNOFF`` (``build/lane/so-full``),
                            ``CHECK_TOP_SIGNOFF`` (``build/top/so-full``)
   ``check-gate-lane``      ``CHECK_LANE_DRC`` (``build/lane/eco/route_drc.rpt``),
                            ``CHECK_LANE_TIMING`` (``build/lane/eco/figures.txt``),
                            ``CHECK_PENDING`` (``signoff/pending``)
   ``check-gate-top``       ``CHECK_TOP_DRC`` (``build/top/final/reports/route_drc.rpt``),
                            ``CHECK_TOP_TIMING`` (``build/top/final/reports/global_route.txt``),
                            ``CHECK_PENDING``
   ======================== ===================================================================

2 Cells
=======

A cell is a standard cell that carries logic: every component whose LEF class
is CORE, apart from CORE SPACER (fill and decap) and CORE WELLTAP (taps).
Macros and the placed lanes (class BLOCK) are left out. This is the count of
the sign-off's ``placed_cells`` figure and of the lane flow's own stage
figures. Fill must be left out because every gap is filled with the threshold
flavour of its neighbours, and the routed lane holds 16,342 SLVT fill cells.
A cell's flavour comes from its name (``_SL``, ``_L`` or ``_R``). The whole
block counts the top's own cells and each lane once for each of its four
placements.

The hold repair names every buffer that it inserts ``hold`` followed by a
number, at both levels. The setup repair, the port buffers of the lane and
the clock tree name theirs otherwise, so the name alone picks the hold
buffers. A hold buffer that is not a buffer cell fails the check. Areas are
the LEF sizes, and the cell area is that of the cells counted above.

3 Outline
=========

The starting utilization is taken as the specification, section 9.1, derives
the lane outline: the synthesized netlist's cells and macros by their LEF
sizes, before scan flops, taps and repair, over the core (the outline less
1.08 um on every side). It must round to the 63% of the flow settings. The
final utilization is the cells, taps and macros of the final DEF over the
same core, as the floorplan check and the sign-off's ``utilisation_pct``
count it, against the layout's limit of 75%.

For each side of each placed lane, the channel check measures the distance
to the nearest facing lane, macro or core edge. The channels between lanes,
east of the last lane and south of every lane are judged. The north side of
every lane faces the north band, and the west side of ``u_lane0`` faces the
west column with the input buffer macros. Both are regions of the top's own
logic (specification, section 9.2), so those two distances are reported
but not judged (``CHECK_REGIONS``).

4 Pin order
===========

Pin sides are already held by the floorplan checks on the placed design:
``check_floorplan.py`` holds every lane port to its edge, and
``check_top_floorplan.py`` holds every top pin to its edge and the north pins
to the positions and order of ``flow/top/north_pins.txt``. The pin order
check adds the order itself, as the specification, section 7.1, states it,
independent of that file, on the final DEF. The input pins must all lie west
of the first strip output pin, and the 524 strip output pins must run
``out0_valid`` to ``out3_valid``, the readies, the lasts and then
``out0_data[0]``, ``out1_data[0]``, ``out2_data[0]``, ``out3_data[0]``,
``out0_data[1]`` and so on. The specification and the interface specification
give the lane's port groups an edge but no order along it, so the lane has
no order to check beyond its sides.

5 Summed static drop
====================

The sign-off's IR check solves each rail at the power of its own power check.
That power comes from the workload run (``+test=workload``) on the final
netlist at the slow corner with extracted parasitics. It is the average over
the whole run (``workload_ns``), and each macro counts its Liberty power plus
the specification's fixed figure. The workload's power as the specification
counts it differs in two ways, so the script scales each level's drop.

a) Macros count 1.5 mW for 256 words and 0.6 mW for fewer, and nothing else.
   The kit's macro Liberty gives each register file about 7.5 mW and each
   256x128 RAM about 3.8 mW of internal power at the workload, 111.7 mW of
   the lane's 155.7 mW. The script counts each macro at its fixed figure and
   each placed lane at the lane's own workload power.

b) The workload is sustained, but the run's average includes the filling of
   the first band and the drain of the last, when the cells switch less. The
   bench prints the steady stretch of every strip in the run's log, and the
   shortest gives a window of records x cycles per trapezoid x period
   (1,151 x 2.000 x 0.714 = 1,643.6 ns of 2,860.2 ns). The cells' dynamic
   power is scaled by the run's length over that window (1.740), as if all
   of the run's switching fell inside it, which bounds the sustained power
   from above. Leakage is kept as it is.

Static drop scales with current (specification, section 10), so each level's
drop at the sign-off's power is multiplied by the workload's power over the
sign-off's power. The two levels' scaled drops are added per rail and held to
3 / 1.25 = 2.4%. The figure is an estimate, because the scaling is exact
only when every instance's power changes by one factor. Here the register
files fall from 8.3 mW to 0.6 mW while the cells rise, so the figure is
pessimistic where a macro's own current makes the drop (the lane's worst
drop lies at a register file) and may be optimistic in the rows. The sign-off
would give the exact figure with a ``[power]`` window on the steady stretch
(``from_ns`` and ``to_ns`` in the level's configuration) and macros counted
at the fixed figures alone. The scale then comes out as 1.

A level whose report, IR logs, instance power or workload log is missing
fails the check, as does a report whose IR check did not run. The IR log's
total power must agree with the report's ``power_mw`` within 1%.

6 Route gate
============

For each level the gate reads the router's DRC report of the last routing
pass and the flow's timing summary, and forms three items.

.. table:: Route gate items

   ======================= ===================================================== =========================
   Item                    Figure                                                Fails when
   ======================= ===================================================== =========================
   ``LEVEL/route_drc``     ``violation type`` entries in the DRC report          above 0
   ``LEVEL/setup``         worst setup slack over the corners of the summary     below 0
   ``LEVEL/hold``          worst hold slack over the corners of the summary      below 0
   ======================= ===================================================== =========================

A row of ``signoff/pending`` lists an item when its first word matches the
item's key (``*`` matches any text, as in ``bex_*/hold``). A failing item
that is listed is printed with its row and does not fail the gate. A listed
item that does not fail is printed as a note, because its row must then be
removed. The keys hold no colon, so the sign-off command takes these rows as
the project's own.

The lane's summary (``figures.txt`` of the trim stage, its last routed
stage) gives setup at the slow corner and hold at the fast one after
extraction of the routed wires. The top's routing script writes the same
after detailed routing and extraction (``reports/route_timing.txt``).

7 Results
=========

The figures below came from the checks of ``make checks`` and ``make
check-gate`` on the release's final layouts, built from a clean checkout of
commit 522b158 (run release-1.0), the lane's equal to run lane-08-pins and
the top's to run top-10-pins. The summed drop is given in section 5 and in
the README, from both levels' whole sign-off runs.

.. table:: Results on the final layouts

   ==================== ============================================================ =======
   Check                Figures                                                      Verdict
   ==================== ============================================================ =======
   SLVT share           lane 12,493 of 73,586 cells (16.98%), top 10,319 of 63,010   pass
                        (16.38%), whole block 16.87%
   hold buffer area     lane 2,139 buffers, 132.4 of 11,100.9 um2 (1.19%), top       pass
                        2,671 buffers, 234.0 of 9,124.6 um2 (2.56%), whole block
                        1.43%
   lane utilization     start 62.9% (65,724 cells of 9,456.1 um2 and 9,490.9 um2 of  pass
                        macros over 30,115.5 um2), final 69.0%
   channels             between lanes 9.98 to 10.02 um, east 3.88 um, south 10.92    pass
                        um; north band 58.92 um and west column 15.69 um reported
   north pin order      782 north pins in the order of section 7.1                   pass
   lanes' strip numbers every lane's ``lane_id`` tied to its index by tie cells      pass
   route gate, lane     0 router violations, setup +5.9 ps (SS), hold +7.8 ps (FF)   pass
   route gate, top      0 router violations, setup 0.0 ps (SS), hold +23.9 ps (SS),  pass
                        +8.9 ps (FF)
   ==================== ============================================================ =======

The route gates first failed in the release run, because ``signoff/pending``
had been removed with its last row and the gate reads it. The list is now
kept as an empty file, and both gates passed on the same layouts.

On the first routed layouts (runs lane-05-signoff and top-05-signoff) the
lane's utilization failed, at 68.2% from the start, because its outline had
been derived from the first synthesis. The outline is now derived from the
frozen RTL.

Each check was also fed a doctored copy of its input by ``make checks-bad``,
which passes only when the check fails on it with the failure named below.

.. table:: Bad inputs

   ============================= ======================================= ============================================
   Target                        Doctored input                          Failure printed
   ============================= ======================================= ============================================
   ``check-slvt-bad``            every lane cell turned SLVT             SLVT 100.00% of cells, over 25%
   ``check-hold-buffers-bad``    every lane hold buffer a BUFx24         hold buffers 7.86% of cell area, not under 7%
   ``check-utilization-bad``     every synthesized lane cell placed      final utilization 85.3% over 75%
   ``check-lane-ties-bad``       every tie-high cell made a tie-low one   u_lane1: lane_id is tied to 0
                                 twice
   ``check-channels-bad``        ``u_lane2`` moved 5 um west             east channel 15.02 um to ``u_lane3``, over
                                                                         12 um
   ``check-pin-order-bad``       ``out0_data[0]`` and ``out1_data[0]``   strip output 12 from the west is
                                 swapped                                 ``out1_data[0]``, not ``out0_data[0]``
   ``check-ir-sum-bad``          lane and top copies at 0.3% and 1.5%    passes (0.76% summed); without the top, no
                                 of drop, then no top, then the top at   sign-off report; with the top at 6.0%,
                                 6.0%                                    summed drop 2.66% over 2.40%
   ``check-gate-bad``            one router short and hold at -3.0 ps    both items not in ``signoff/pending``; with
                                                                         two rows added for them, the gate passes
   ============================= ======================================= ============================================

8 Lane scan outputs in the top
==============================

In the func and bist modes ``scan_en`` is held at 0, and the top's
constraints take setup off every path through a lane's ``scan_out`` pins
(``set_false_path -setup -through u_lane*/scan_out*``). The flow mode keeps
the same exception for the layout's repair, and the shift mode times these
paths. The exception lies inside ``clk_core``, so it holds only if nothing
that a lane sends out of its chains is used while ``scan_en`` is low.
``scripts/check_scan_out_paths.py`` proves this on the top's final netlist.
From each of the 60 lane ``scan_out`` pins it follows every fanout through
buffers and inverters, and every path must end at one of these:

a) the SI pin of a scan flop whose SE pin is driven from the ``scan_en``
   port through buffers and inverters alone, with the polarity at which
   ``scan_en`` at 0 deselects SI,
b) the data pin of a lockup latch whose own fanout ends as in a) or c),
c) a ``scan_out`` port of the top.

Any other end fails the check, and its path is printed. Such an end can be
a D pin, a logic gate, a macro or lane pin, another port or a second latch,
and an SE pin fails when its net reaches anything but ``scan_en`` through
buffers and inverters. Cell functions are taken from the Liberty
views rather than from cell names. A buffer or an inverter is a cell with
one input whose function gives that truth table, and a lockup latch is a
cell with a latch group, entered at its data pin. The SE value that
deselects SI is found by evaluating the flop's next state with SE at 0 and
at 1. For the kit's SDFH flops it is 0, so SE must follow ``scan_en``
through an even number of inverters. A netlist or view that cannot be read
fails the check.

``make check-scan-out-paths`` reads ``CHECK_TOP_NETLIST``
(``build/top/final/6_final.v``) and ``CHECK_SCAN_LIBS`` (the kit's slow
views, the input buffer macro's view and the lane's slow view from
``TOP_LANE_VIEWS``). The report ``build/checks/scan_out_paths.txt`` lists
every path after the verdict. ``make check-scan-out-paths-bad`` makes two
copies of the netlist and passes only if the check fails on each with the
failure named below.

.. table:: Bad inputs of the scan output check

   ============================================== ===============================================
   Doctored input                                 Failure printed
   ============================================== ===============================================
   ``u_lane0``'s ``scan_out[0]`` net also wired   ``u_lane0/scan_out[0]`` ends at D of a
   to the D pin of the netlist's first scan flop  register, a functional input
   every buffer on the ``scan_en`` port made an   SE takes ``scan_en`` through an odd number of
   inverter                                       inverters, so ``scan_en`` at 0 selects SI
   ============================================== ===============================================

On the release's final netlist (run review-1.0) every one of the 60 pins
reaches exactly one SI pin, each through the lockup latch beside the lane
port, and the SE pins of those flops follow ``scan_en`` through 4 to 25
buffers and no inverter. The check passed, and both bad inputs failed as
named.

9 Top setup apart from the lockup latches
=========================================

A lockup latch that borrows time ends its path at 0.0 ps, so the top's
worst setup at the slow corner reads 0.0 ps in every mode and hides the
worst endpoint that is not a latch. ``make top-setup-split`` times the
routed top with its own views, as its routing script reads them: each lane
by its timing view, the slow and fast corners, and the routing's own
extraction (``6_final.spef``) for both, with the timer settings of flat
timing. ``flow/flat/setup_split.tcl`` runs once a mode and gives three
figures at each corner.

.. table:: Figures of the setup split

   ============ ========================================================================
   Ends         Worst setup slack over
   ============ ========================================================================
   ``others``   every endpoint that is not a latch, ports and lane pins included
   ``internal`` the same, with the paths from input ports and to output ports cut off
   ``latches``  the data pins of the latches, with the count that borrow (0.0 ps)
   ============ ========================================================================

Synthesis keeps the kit's latches out, so every latch of the top (DLL and
DHL cells) is a lockup latch of the scan chains. The inputs are
``TOP_REPORT_DB`` (``build/top/final/6_final.odb``), ``TOP_REPORT_SPEF``
(``build/top/final/6_final.spef``) and ``TOP_LANE_VIEWS``, and the table goes
to ``build/flat/top/setup_split.txt``. This is a report with no limit of
its own. A session that stops fails the target, which writes no table.

The release's routed top (run review-1.0) gave the slow corner figures below
(ps).

.. table:: Setup at SS on the release layout

   =============== ========== ========== ========================
   Mode            others     internal   latches
   =============== ========== ========== ========================
   func, bist      +0.2       +11.9      0.0 (4 of 72 borrow)
   shift, capture  +1,267.7   +1,626.9   0.0 (60 of 132 borrow)
   =============== ========== ========== ========================

10 Clock slew by pin and driver
===============================

``make top-clock-slew`` lists the register clock pins of the routed top
(flops, latches, macros and lanes, 11,602 pins) in the func mode, one corner
a session (``TOP_SLEW_CORNERS``, SS and TT by default), with the same views
and extraction as section 9. ``flow/top/clock_slew.tcl`` prints the ten
worst pins by slew, each with its distance to its driver. For the ten worst
driven clock nets it then prints the driver cell, its input and output
slew, the loads, the routed wire length, the pin and wire capacitance and
the heaviest load. The reports go to ``build/flat/top/clock_slew_SS.txt``
and ``clock_slew_TT.txt``. This is a report with no limit of its own.

On the release's routed top (run review-1.0) the ten worst pins at both
corners are flops of ``u_in_buffer.u_bank_odd.u_collar`` on one leaf net,
``clkbuf_leaf_20_clk_core_west_out`` (BUFx6f, 22 loads, 23.9 um), which also
drives the 25 fF clock pin of the even bank's 256x256 macro. The worst pin
reads 86.0 ps at SS and 58.4 ps at TT. The leaf of the odd bank's macro
comes next, at 72.8 ps at SS, and no other leaf exceeds 35.3 ps at SS.

11 ECO base comparison
======================

A metal-only ECO is made on the placed and routed base layout by rewiring
spare cells. Every layer beneath the routing stack and every placed instance
must then stay exactly as in the base, and ``scripts/compare_base.py`` holds
the ECO layout to that. It compares the two GDS files layer by layer and the
two DEFs instance by instance, and exits 0 only when both match in full.

11.1 Base layers
----------------

The layers are taken by name from the kit's KLayout layer properties,
``platforms/asap7/KLayout/asap7.lyp`` in the flow's home, which is the file
that the kit's KLayout technology names. Their GDS numbers are read from that
file and are not written into the script. The routing stack starts at the
first layer of the map that is both a routing layer of the technology LEF and
a pin layer of the cell LEFs, which is M1. A layer is a base layer when the
map lists it before M1, in every purpose that the map gives (drawing, pin,
label, net, blockage). The map lists five front-end layers after the metal
stack, and these are base layers as well: the source/drain trench, the three
threshold masks and the substrate pin. The kit's design rule manual, section
2 (Layer Information), lists all of these layers among the front-end and
middle-of-line layers, apart from the dummy gate marker and the substrate
pin, which it does not list with them and which lie below M1 by their role.

The base layers are listed below with the numbers read from the map.

.. table:: Base layers

   ========== ============================ ==================================
   Layer      GDS layer/datatype           Role
   ========== ============================ ==================================
   well       1/0, 1/251                   n-well
   fin        2/0                          fins
   Gate       7/0, 7/251, 7/2, 7/3         gate
   Dummy      8/0                          dummy gate marker
   GCut       10/0                         gate cut
   Active     11/0                         active area
   Nselect    12/0                         n implant
   Pselect    13/0                         p implant
   LIG        16/0, 16/251, 16/2, 16/3,    gate local interconnect
              16/4
   LISD       17/0, 17/251, 17/2, 17/3,    source/drain local interconnect
              17/4
   V0         18/0, 18/4, 18/251           via from local interconnect to M1
   SDT        88/0, 88/4                   source/drain trench
   SLVT       97/0                         threshold mask
   LVT        98/0                         threshold mask
   SRAMVT     110/0                        threshold mask
   P_SUB      3/251                        substrate pin
   ========== ============================ ==================================

M1 to M9 and V1 to V9 may change in the ECO and are not compared. Nor are the
marker layers (SRAMDRC, BOUNDARY, TEXT, the die area) or a layer that the map
does not name. Each such layer found in either file is listed in the report.
In the top's GDS these are 235/0, the die outline written by the DEF reader,
and 31/0, on which it draws the lane's four placement regions.

11.2 Comparison
---------------

Each GDS must hold one top cell, of the same name and database unit in both
files. For each base layer the shapes of the top cell and of every cell below
it (each lane with its cells and the macros' empty abstracts) are taken flat
and merged, and the base is XORed with the ECO in tiles of 50 um on one
thread. The XOR must be empty, and the flat counts of shapes and of texts on
the layer must be equal. Texts are compared by count alone. On these layers
every text lies inside a kit cell (its supply labels and a few internal node
names), so a text moves only with its cell.

The DEFs are read up to the end of their components, so the wiring is never
read. Instances are matched by name, and each must have the same master,
location and orientation in both. An instance of the base that is missing
from the ECO fails, and so does an instance found only in the ECO, because a
metal-only change adds no cell. The units, the design name and the die area
must also be equal. The top's DEF holds each lane as one instance, so the
lane's own cells are held by the flat GDS comparison. A lane DEF pair is
compared by running the target again with the lane's files.

Every difference is printed as a ``FAIL`` line, up to 20 of each kind. An
instance line gives its name with both masters or both locations in um, and
a layer line gives the layer and the corners of each XOR polygon in um. The
check also fails on a missing or unreadable file, a file that is not a GDS,
an incomplete components section, a missing layer map, a map that lacks one
of the five front-end names, no base layer with a shape in either file, or a
base DEF without instances.

The targets and their inputs are listed below. The report goes to
``build/basecmp/report.txt``.

.. table:: ECO comparison targets

   ======================== ===================================================================
   Target                   Inputs (variable, default)
   ======================== ===================================================================
   ``eco-base-compare``     ``BASE_DEF`` (``build/top/base/6_final.def``), ``BASE_GDS``
                            (``build/top/base/6_final.gds``), ``ECO_DEF``
                            (``build/top/final/6_final.def``), ``ECO_GDS``
                            (``build/top/final/6_final.gds``), ``ECO_LAYER_MAP``
                            (the kit's ``asap7.lyp``); ``make top-trial-eco`` runs it on
                            the trial change, with the final layout as its base and
                            its report in ``build/top/trial_eco/basecmp``
   ``eco-base-compare-bad`` ``BASE_DEF``, ``BASE_GDS``, and the doctored copies below
   ======================== ===================================================================

11.3 Results
------------

The release-1.0 top layout (run release-1.0) was compared with itself by
``make eco-base-compare``, with all four inputs set to its final DEF and GDS.
It passed. The figures of the base layers that hold shapes are given below
(shape and text counts are flat, and equal in both files).

.. table:: Base layers of the release-1.0 top

   ============= ============ ============ ===== =========
   Layer         Shapes       Texts        XOR   Time (s)
   ============= ============ ============ ===== =========
   well 1/0      1,709,283    0            0     19.6
   well 1/251    0            1,678,142    0     9.0
   fin 2/0       17,093,290   0            0     77.5
   Gate 7/0      8,937,187    0            0     79.4
   GCut 10/0     5,806,360    0            0     38.5
   Active 11/0   1,787,572    272          0     15.3
   Nselect 12/0  1,709,329    0            0     19.5
   Pselect 13/0  1,709,329    0            0     19.5
   LIG 16/0      6,145,376    0            0     37.3
   LISD 17/0     8,404,310    0            0     41.6
   V0 18/0       22,038,027   0            0     98.3
   SDT 88/0      8,676,076    0            0     40.2
   SLVT 97/0     168,898      0            0     7.0
   LVT 98/0      183,913      0            0     7.0
   P_SUB 3/251   0            1,678,142    0     8.9
   ============= ============ ============ ===== =========

The other 16 base entries hold no shape in the release layout. All 275,825
instances of the top's DEF matched. The GDS part took 530 s, reading both
files included, with a peak of 995 MB on one core. The DEF part took 2 s, and
the whole run 8 min 52 s.

``make eco-base-compare-bad`` doctors three copies of the base, and passes
only when the check fails on each with the failure named below.

.. table:: Bad inputs of the ECO comparison

   ======================================== ==============================================
   Doctored input                           Failure printed
   ======================================== ==============================================
   DEF with the first ``INVx1`` cell        ``_044278_`` placed at (84.780, 2.430) FS in
   (``_044278_``) one row site east         the base, (84.834, 2.430) FS in the ECO
   DEF with the first ``NAND2x1`` cell      ``_044308_`` master NAND2x1_ASAP7_75t_R in
   (``_044308_``) made a ``NAND2x2``        the base, NAND2x2_ASAP7_75t_R in the ECO
   GDS with a 0.2 x 0.1 um box on Active    Active 11/0: 4 shapes more, and 4 XOR
   inside the lane cell                     polygons of 0.0800 um2 in all, one in each
                                            placed lane
   ======================================== ==============================================

Each doctored DEF is compared alone (``--only def``) and the doctored GDS
alone (``--only gds``), so that each run fails on its own difference. The
bad GDS run took 552 s and the same memory as the good one.

12 Memory clock gates over the workload
=======================================

``make cgate`` counts, for each of the 118 clock pins of the 70 macros,
the clock edges that reach the pin against the cycles with an access over
the whole workload run of the sign-off bench (``+test=workload``). A probe
bound into each macro model (``tb/cgate/``) reads the macro's own enable
(``ren_in``, ``wen_in`` or ``ce_in``) a quarter period after the core
clock falls and counts the rising edges at its clock pin between two such
points, so zero-delay netlists are read without races. A pin fails on a
cycle with an edge and no access (gate left open) or with an access and no
edge (gate shut). ``scripts/cgate_report.py`` checks the report: it fails
on any mismatch, on a probe count other than 70 macros and 118 pins, on
unequal cycle counts, on an unreadable report and on a bench run that did
not pass. The first one or two cycles after power-up, with an unknown
enable, are counted apart and left out.

.. table:: Runs of the gate check

   ==================== ========================================================
   Target               Design
   ==================== ========================================================
   ``cgate-rtl``        the RTL
   ``cgate-gate``       the final netlists of both levels, read where the
                        layout left them and never built from here
   ``cgate-rtl-bad``,   the same with one gate held open (``CGATE_OPEN``, the
   ``cgate-gate-bad``   read gate of lane 2, heap 1, level 7, right side) and
                        one held shut (``CGATE_SHUT``, payload memory 0 of lane
                        1, heap 0); each passes only when exactly those two
                        pins fail
   ==================== ========================================================

A gate is held by forcing the input of the cell model's enable latch, since
a force on ``ENA`` also reaches the macro's enable on the same net. The
held-open gate leaves the bench passing, so only this check shows it; the
held-shut one also fails the bench. The check reads no timing, and the
upper payload memories, which the workload never uses, are only shown to
stay shut.

13 Slack by endpoint kind
=========================

``scripts/timing_split.py`` reads the per-endpoint slack rows of a
sign-off run (``timing/<mode>/<corner>/sta.tsv``) and gives each mode and
corner's worst setup and hold apart for registers and macro pins, lockup
latches, clock gate enables (``ENA`` and ``SE`` pins) and output ports.
It fails on a missing mode or corner, a file without slack rows and a row
that it cannot read; a slack row with an unreadable value was seen to fail
it. It is a report with no limit of its own.
