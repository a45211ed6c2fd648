# Grazingland-BEX

Grazingland-BEX is the band expander and sorter of a reticle-inspection
renderer. It takes the host's per-band reference lists as 256-bit words,
expands every array reference into trapezoids, turns them into the eight
Manhattan orientations, cuts them at the three strip edges and returns the
pieces on four 128-bit strip outputs, band by band and in scanline order,
one trapezoid every two cycles on each output at 1.40 GHz. It is hardened on
ASAP7 as two levels: the lane partition `bex_lane`, placed four times, and the
top `bex_top` with the input buffer, dealer, crossbar, AHB-Lite registers,
TAP and memory BIST. It holds 70 SRAM macros and full scan.

![Routed top: input buffer macros in the west column, four lanes, crossbar and output stage in the north band](runs/top-08-signoff-small.png)

The design is **not signed off**. Both levels are routed at full size at the frozen RTL and were each judged by one whole sign-off run. Neither passes. The lane misses its IR drop share (0.98% against 0.4%); the top misses its IR drop (5.42% against 2.0%) and one bench rule on its final netlist. Every other check of both runs passes, or passed in a run of its own after a configuration fix (listed under Open).

The RTL is frozen at commit 4ad7718. A later RTL change needs a reason from
a report, a review or a failing test. The layout figures below
come from the flow of commit f69ee00, whose lane flow is that of 3e62b4f;
the current scripts rebuild the same layouts.

## Targets and results

Each target of the specification stands against its latest measured figure,
with the run record in `runs/`. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, lane | 714 ps, setup and hold at SS and FF, every mode | setup +0.4 ps (func, bist; +984.9 ps shift, capture), hold +6.4 ps (sign-off, estimate) | lane-06-outline |
| Core clock, top | 714 ps, setup and hold at SS and FF, every mode | setup 0.0 ps at SS in every mode (lockup latches), hold +8.5 ps at FF, 84 of 84 slack items | top-08-signoff |
| Flat timing | positive slack across the hierarchy, every mode, SS and FF | func, shift, capture: setup 0.0 ps (lockup latches), hold +7.6 ps at FF; bist -21.0 ps at SS inside the lanes (listed miss); every boundary path +22.5 ps or more | `doc/flat_timing.rst` |
| Throughput | at most 2.0 cycles per trapezoid | 2.000 on every strip | lane-06-outline (sign-off bench) |
| Lane cells | 140,000 locked ceiling, 110,000 reach | 66,164 synthesized, 75,430 placed, two heaps | lane-06-outline |
| Top cells | 40,000 planned, 60,000 size check | 43,265 synthesized | top-08-signoff |
| Outline | near 2:1, lanes start at 63% | die 585 x 319.32 um (1.83:1, 0.187 mm2), lane 125 x 247.32 um at 63.0% | lane-06-outline |
| Top channels | at most 12 um | 10.02 um between lanes, 10.92 um south | `doc/checks.rst` |
| Layers | lanes to M6, top to M7 | nothing above M6 in the lane; top routed to M7 | lane-06-outline, top-08-signoff |
| Scan | 60 chains within 2%, hops at most 60 um | 60 chains of 1,168 to 1,187 cells (1.6%), longest hop 39.3 um; lane 15 chains of 988, 26.0 um; 129 lockup latches at the top | top-08-signoff |
| Scan flush, BIST on final netlists | every chain, 70 pass bits, planted fault | pass at both levels; the planted fault sets exactly bit 51 | `doc/units/gate.rst` |
| Four-state run | no control output unknown after reset | pass, top and lane, RTL and final netlists | `doc/units/xcheck.rst` |
| SLVT share | at most 25% of cells | lane 17.5%, top 11.1%, whole 16.4% | `doc/checks.rst` |
| Hold buffers | under 7% of cell area | lane 1.35%, top 2.66%, whole 1.57% | `doc/checks.rst` |
| Static IR drop | lane 0.4%, top 2.0%, summed 2.4% at the workload | lane 0.98% VDD, 1.03% VSS (fails); top 5.42% VDD, 5.46% VSS (fails) | lane-06-outline, top-08-signoff |
| Equivalence | final netlists equal to the RTL | lane and top EQUIVALENT | `tools/README.rst` |
| Mutants | 85% of 30, 70% of 20 control | lane 27/30, 17/20; top 26/30 (one by a hang), 18/20 | lane-06-outline, top-08-signoff |
| Coverage | 90% of lines and branches | 99.73% lines, 99.73% branches | lane-06-outline |
| Sign-off | SIGNOFF PASS at both levels | lane FAIL (IR drop open; three checks failed only on pending rows since removed); top FAIL (ir and gatesim, and equiv, rtl and crossings on configuration since fixed); slack, clocks, electrical, sdc, mutants pass; drc still running when these figures were written | lane-06-outline, top-08-signoff |

## Status

Closed:

- Specification, interface, design review table and integration notes in
  `doc/`, with every review finding tied to the test or run that covers it.
- RTL of every unit at full size, frozen at 4ad7718; the Python reference
  model, the generated test cases, and two Murphi models of the band
  protocol and the heap pipeline.
- The self-checking testbench: twelve runs, passing in sign-off's bench
  check at both levels, with coverage, mutant scores, gate-level runs of the
  final netlists and a four-state run of the control outputs.
- Both levels through synthesis, floorplan, power grid, scan, clock trees,
  routing and GDS, each held to its route gate; equivalence of both levels'
  final netlists with their RTL; the lane's outline and the die derived
  from the frozen RTL.
- The project's own checks of the final layouts: scan flush through every
  chain and memory BIST through the TAP on the final netlists, flat timing,
  SLVT share, hold buffers, utilization, channels and pin order
  (`doc/checks.rst`, `doc/flat_timing.rst`, `doc/units/gate.rst`,
  `doc/units/xcheck.rst`).

Open (each sign-off miss stands in `signoff/pending` with its figure and
cause; the project's own misses are listed here):

- Lane IR drop: 0.98% (VDD) and 1.03% (VSS) against 0.4%, at the ends of
  the rows that abut the register files, whose rails meet the grid only
  outside the register files' own M5 straps (run lane-06-outline). The
  register files themselves drop 0.36%.
- Top IR drop: 5.42% (VDD) and 5.46% (VSS) against 2.0%, with each lane
  counted at its own run's 156.4 mW, 126.4 mW of it the macros' Liberty
  power, where the specification estimated 150 to 200 mW for the whole
  block (run top-08-signoff, design review R9).
- Summed drop of both levels: 6.40% (VDD) and 6.49% (VSS) at the sign-off
  runs' own power, against 2.4% at the workload's; `make check-ir-sum`,
  which scales to the workload's power, waits for the top's report, which
  the run writes at its end.
- Flat timing in BIST mode: -21.0 ps at SS inside every lane, on the heap's
  register-file path from level 8 to level 7, which has +8.3 ps in the
  functional mode and in the lane's own sign-off. It is a listed miss in
  `flow/flat/misses`, traced to a transition that case analysis blocks in
  functional mode; the cause is not traced further.
- The top's BIST run on its final netlist: the bench holds that every
  `scan_out` changes only while `clk_core` is low, which is so at RTL but
  not for the stitched top, whose chains end in its own tail registers (83
  errors). The bench is to judge that edge at RTL alone; not yet made.
- The top's `equiv`, `rtl` and `crossings` failed in the whole run on its
  configuration (the lanes' rewired chain inputs, and the chain ends in
  capture mode). With the configuration of commit b52ce73 each passes in a
  run of its own on the same layout; no whole run has been made with it.
- The top's `drc`, which had not ended when these figures were written,
  and so the run's verdict line, `levels` and `record`.
- The lane's sign-off record row (`--record`) waits for a passing run.

## Building

The project needs the ASAP7 kit and the flow scripts that come with the
installed tools, `signoff` (the sign-off command, which the project calls and
never wraps), and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
| --- | --- |
| `make ci` | the test command (about 50 minutes from a clean clone, the layout half being the longer): RTL lint, cases, bench, coverage and mutants at both levels, four-state runs, both levels through detailed routing with their route gates, early sign-off and equivalence, the layout checks with their bad inputs, scan flush and BIST on the final netlists, and flat timing |
| `make lane`, `make top` | one level through its last stage |
| `make signoff` | both levels from a clean build, one whole sign-off run each, then the project's scripts |
| `make checks`, `make check-gate`, `make gate`, `make xcheck`, `make flat-check` | the project's own checks, each with a `-bad` target that must fail |
| `make model` | the Murphi models (outside CI) |
| `tb/run_bench.sh` | the twelve bench runs |

`build/` holds every result and may be a link to a cache folder; nothing in
it is committed.
