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

![Routed top: input buffer macros in the west column, four lanes, crossbar and output stage in the north band](runs/top-05-signoff-small.png)

The design is **not signed off**. Both levels are routed at full size. The
lane's whole sign-off run fails on IR drop, clock-pin slew, unbuffered output
ports and one netlist simulation; the top's whole sign-off has not been run.

## Targets and results

Each target of the specification stands against its latest measured figure,
with the run record in `runs/` and the commit of the scripts that made it.
The RTL of every layout figure is that of commit 0e6e300. Figures that rest on
the SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, lane | 714 ps, setup and hold at SS and FF | setup +4.7 ps, hold +8.3 ps (sign-off, estimate) | lane-05-signoff, 3aade40 |
| Core clock, top | 714 ps, setup and hold at SS and FF | setup 0.0 ps (lockup latches), hold +8.1 ps, 84 of 84 slack items | top-05-signoff, ae06e1f |
| Heap compare path | positive slack | within the lane's +4.7 ps (estimate) | lane-05-signoff, 3aade40 |
| Throughput | at most 2.0 cycles per trapezoid | 2.000 on every strip | bench `+test=workload`, befd1e5 |
| Lane cells | 140,000 locked ceiling, 110,000 reach | 66,235 synthesized, two heaps | lane-02-equiv |
| Top cells | 40,000 planned, 60,000 size check | 43,120 synthesized | top-05-signoff, ae06e1f |
| Outline | near 2:1, lanes start at 63% | die 585 x 301 um (1.94:1), lane 125 x 229 um | top-01-place, lane-01-place |
| Top channels | at most 12 um | 10 um | top-01-place |
| Layers | lanes to M6, top to M7 | nothing above M6 in the lane; top routed to M7 | lane-04-route, top-04-route |
| Scan | 60 chains within 2%, hops at most 60 um | 60 chains of 1,168 to 1,187 cells (1.6%), longest hop 46.2 um | top-02-scan, ae06e1f |
| SLVT share | at most 25% of cells | lane 13.4%, top 12.1% | lane-04-route, top-05-signoff |
| Hold buffers | under 7% of cell area | lane 1.93%, top 2.6% | lane-04-route, top-05-signoff |
| Static IR drop | lane 0.4%, top 2.0% | lane 4.91% VDD, 5.25% VSS (fails); top not run | lane-05-signoff |
| Mutants | 85% of 30, 70% of 20 control | top 26/30, 18/20; lane 27/30, 17/20 | verify-01-mutants, befd1e5 |
| Coverage | 90% of lines and branches | 99.7% lines, 99.4% branches | verify-01-mutants |
| Sign-off | SIGNOFF PASS at both levels | lane FAIL (7 checks, listed in `signoff/pending`); top not run whole | lane-05-signoff |

## Status

Closed:

- Specification, interface, design review table and integration notes in
  `doc/`, with every review finding tied to the test or run that covers it.
- RTL of every unit at full size, the Python reference model, the generated
  test cases, and two Murphi models of the band protocol and the heap
  pipeline.
- The self-checking testbench: twelve runs, passing in sign-off's bench check
  at both levels, with mutant and coverage scores above their bars.
- Constraints for the four modes at both levels; synthesis, floorplan, power
  grid, scan, clock trees, routing and GDS of both levels; equivalence of the
  lane's placed and routed netlists with its RTL.

Open (each sign-off miss stands in `signoff/pending` with its figure):

- Lane: IR drop at the register files, which needs their own macro grid;
  clock-pin slew at 69 pins; 17 output ports without a buffer; the BIST run
  on the final netlist.
- Top: the whole sign-off run, its IR drop with sources at the bump sites,
  the BIST-mode reset crossing, and its views of the final routed lane.
- The top's equivalence with its RTL, which is not in CI yet: a first job
  found 12,752 unequal points, with its setup not yet right.
- Scan shift and BIST simulations on the final netlists, a four-state run of
  the control outputs, flat timing across the hierarchy, and the summed drop.
- The RTL is not frozen yet.

## Building

The project needs the ASAP7 kit and the flow scripts that come with the
installed tools, `signoff` (the sign-off command, which the project calls and
never wraps), and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
| --- | --- |
| `make ci` | the test command (about 40 minutes from a clean clone): RTL lint, cases, bench and mutants at both levels, both levels through routing with early sign-off, the floorplan and scan checks and the lane's equivalence |
| `make lane`, `make top` | one level through its last stage |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | every level from a clean build to sign-off |
| `tb/run_bench.sh` | the twelve bench runs |

`build/` holds every result and may be a link to a cache folder; nothing in
it is committed.
