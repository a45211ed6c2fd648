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

![Routed top: input buffer macros in the west column, four lanes under their dense M7 supply straps, crossbar and output stage in the north band](runs/top-10-pins-small.png)

The design is **signed off**: `signoff run --release` gave **SIGNOFF PASS**
at both levels with nothing open, `bex_lane` with 29 checks passed and
`bex_top` with 31, its LVS catching the planted exchange of two lane output
bits. **Release 1.0 is commit 3e0ab4c, tagged `v1.0`** (run release-1.0).
`make signoff` on a clean checkout of commit 522b158 built the same layouts
and passed every check at both levels but the top's record, a row written
before the top's last layout, which commit 3e0ab4c renews; its route gates
needed the empty pending list back (commit 7f84a66). Later commits change
only documents and run records.

The RTL is frozen at commit 4ad7718. A later RTL change needs a reason from
a report, a review or a failing test. The figures below come from the
layouts of commit 522b158, built from a clean checkout by `make signoff`
(run release-1.0), and equal to the layouts of runs lane-08-pins and
top-10-pins byte for byte. `tools/README.rst` lists the tools and which of
them runs each step.

## Targets and results

Each target of the specification stands against its latest measured figure,
with the run record in `runs/`. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, lane | 714 ps, setup and hold at SS and FF, every mode | setup +13.2 ps at SS in func and bist (+1,025.3 ps in shift and capture), +114.2 ps at FF; hold +25.0 ps at SS, +14.5 ps at TT, +6.7 ps at FF in every mode | release-1.0 (lane sign-off) |
| Core clock, top | 714 ps, setup and hold at SS and FF, every mode | setup 0.0 ps at SS in every mode (lockup latches borrow), +53.8 ps at TT and +94.4 ps at FF in func and bist; hold +24.0 ps at SS, +15.1 ps at TT, +8.7 ps at FF; 84 of 84 slack items | release-1.0 (top sign-off) |
| Flat timing | positive slack across the hierarchy, every mode, SS and FF | every mode passes: setup 0.0 ps at SS (latches), +104.8 ps at FF; hold +25.1 ps at SS, +8.9 ps at FF; every boundary path +36.5 ps setup and +37.5 ps hold or more | release-1.0 (`make flat-check`) |
| Throughput | at most 2.0 cycles per trapezoid | 2.000 on every strip | release-1.0 (sign-off bench) |
| Lane cells | 140,000 locked ceiling, 110,000 reach | 65,724 synthesized, 73,586 placed, two heaps | release-1.0 |
| Top cells | 40,000 planned, 60,000 size check | 42,973 synthesized, 63,010 placed | release-1.0 |
| Outline | near 2:1, lanes start at 63%; die area goals 30,920 and 186,810 um2 | die 585 x 319.32 um (1.83:1, 186,802 um2), lane 125 x 247.32 um (30,915 um2) at 62.9%, final 69.0% | release-1.0 |
| Top channels | at most 12 um | 10.02 um between lanes, 10.92 um south | release-1.0 (`make checks`) |
| Layers | lanes to M6, top to M7 | nothing above M6 in the lane; top routed to M7, M8 and M9 supply only | release-1.0 (sign-off routing) |
| Scan | 60 chains within 2%, hops at most 60 um | 60 chains of 1,168 to 1,187 cells (1.60%), longest hop 38.9 um, 132 lockup latches; lane 15 chains of 988, 37.6 um | release-1.0 |
| Scan flush, BIST on final netlists | every chain, 70 pass bits, planted fault | lane 15 of 15 chains and top 60 of 60 chains flushed; BIST passes with all 70 pass bits; the planted fault sets exactly bit 51 | release-1.0 (`make gate`) |
| Four-state run | no control output unknown after reset | pass, top and lane, RTL and final netlists | release-1.0 (`make xcheck`) |
| SLVT share | at most 25% of cells | lane 17.0%, top 16.4%, whole 16.9% | release-1.0 (`make checks`) |
| Hold buffers | under 7% of cell area | lane 1.19%, top 2.56%, whole 1.43% | release-1.0 (`make checks`) |
| Static IR drop, lane | 0.4% at the workload | 0.335% VDD, 0.360% VSS at 156.4 mW | release-1.0 (lane sign-off) |
| Static IR drop, top | 2.0% at the workload | 1.530% VDD, 1.658% VSS with the lanes at 156.4 mW each, 664.9 mW in all (was 2.047% VSS in top-09-grid); summed with the lane at the workload's power 0.87% VDD and 0.94% VSS against 2.4% (`make check-ir-sum`) | release-1.0 (top sign-off), top-10-pins |
| Equivalence | final netlists equal to the RTL | lane and top EQUIVALENT | release-1.0 |
| Mutants | 85% of 30, 70% of 20 control | lane 27/30 (90%), control 17/20; top 27/30 (90%), control 18/20; survivors argued in verify-02-mutants | release-1.0 |
| Coverage | 90% of lines and branches | lane 99.73% lines and branches; top 99.69% lines, 99.53% branches | release-1.0 |
| Sign-off | SIGNOFF PASS at both levels | release bars: lane SIGNOFF PASS, 29 passed (63 min); top SIGNOFF PASS, 31 passed, release LVS fault caught (64 min); clean `make signoff` of 522b158: lane PASS, top failed only its stale record row | release-1.0 (3e0ab4c, tag v1.0) |

## Status

Closed:

- Specification, interface, design review table and integration notes in
  `doc/`, with every review finding tied to the test or run that covers it;
  the integration notes are written as the hand-off datasheet.
- RTL of every unit at full size, frozen at 4ad7718; the Python reference
  model, the generated test cases, and two Murphi models of the band
  protocol and the heap pipeline.
- The self-checking testbench: twelve runs, passing at RTL and on both
  netlists of each level (sign-off's bench and gatesim checks), with coverage
  and mutant scores, and every surviving mutant either caught by a new test
  or argued unobservable at the ports (run verify-02-mutants). `scan_out` is
  judged by the strobe window that the interface specification states, at
  RTL and on every netlist.
- Both levels through synthesis, floorplan, power grid, scan, clock trees,
  routing and GDS, each held to its route gate, with the final netlists
  equal to their RTL.
- Static drop of both levels within their shares, with the drop split by
  layer (`make ir-layers`, runs lane-08-pins and top-10-pins).
- Flat timing of both levels in every mode at SS and FF.
- The project's own checks: scan flush through every chain and memory BIST
  through the TAP on the final netlists, four-state runs, SLVT share, hold
  buffers, utilization, channels, pin order, the lanes' tied strip numbers,
  summed drop, each seen to fail on a bad input.
- Both levels signed off under the release bars, and release 1.0 tagged
  (run release-1.0).
- `make handoff` from the release layouts (29 files) with its port check,
  and the release fault that makes the top's LVS fail.

Open:

- Surviving mutants that no port-level test can show (top 2, 22, 23, 100,
  101; lane 1, 3, 6, 97, 102, 112), each argued in run verify-02-mutants.
  Both levels clear their mutant bars.
- `make signoff` as one command ran at commit 522b158; the two fixes since
  (the record row and the empty pending list) were judged on the same
  layouts by the release runs and the route gates, and the command was not
  repeated at 3e0ab4c.

## Building

The project needs the ASAP7 kit and the flow scripts that come with the
installed tools, `signoff` (the sign-off command, which the project calls and
never wraps), and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
| --- | --- |
| `make ci` | the test command (green in 23 minutes from a clean clone of commit d485fde, through `.ci/run` with its own HOME): RTL lint, cases, bench, coverage and mutants at both levels, four-state runs, both levels through detailed routing with their route gates, early sign-off and equivalence, the layout checks with their bad inputs, scan flush and BIST on the final netlists, and flat timing |
| `make lane`, `make top` | one level through its last stage |
| `make signoff` | both levels from a clean build, one whole sign-off run each, then the project's scripts (1 h 47 min with `SIGNOFF_J=12`, run release-1.0) |
| `make checks`, `make check-gate`, `make gate`, `make xcheck`, `make flat-check`, `make ir-layers` | the project's own checks, each with a `-bad` target that must fail |
| `make handoff`, `make handoff-check` | the hand-off views with their manifest, and the port check across them |
| `make model` | the Murphi models (outside CI) |
| `tb/run_bench.sh` | the twelve bench runs |

`build/` holds every result and may be a link to a cache folder; nothing in
it is committed.
