# Grazingland-BEX

Grazingland-BEX is the band expander and sorter of a reticle-inspection
renderer. It takes the host's per-band reference lists as 256-bit words,
expands every array reference into trapezoids, turns them into the eight
Manhattan orientations, cuts them at the three strip edges and returns the
pieces on four 128-bit strip outputs, band by band and in scanline order,
one trapezoid every two cycles on each output at 1.50 GHz. It is hardened on
ASAP7 as two levels: the lane partition `bex_lane`, placed four times, and the
top `bex_top` with the input buffer, dealer, crossbar, AHB-Lite registers,
TAP and memory BIST. It holds 70 SRAM macros and full scan.

![Routed top of release 1.4: input buffer macros in the west column, four lanes, crossbar and output stage in the north band](runs/speed-02-grade-top.png)

![Routed lane of release 1.4 with the nets hidden: macros green, cells grey, the 53 clock gates ringed in magenta](runs/speed-02-grade-lane.png)

Releases are named by their commit and their run record. A release's
layouts are built from its commit; later commits that change the design
belong to the next release. An earlier release is rebuilt and signed off
from its own commit (`git checkout <commit>`, then `make signoff
SIGNOFF_FLAGS=--release` on a clean build), since its make files hold the
ECO levels and stages of its time.

| Release | Commit | Run record | Content |
| --- | --- | --- | --- |
| 1.0 | 3e0ab4c | release-1.0 | first signed-off release |
| 1.1 | 449f70e | release-1.1 | the function of 1.0 with spare cell islands in both levels and metal-programmable revision cells (spares-01-plan) |
| 1.2 | a4d4776 (layouts of 1796ff7) | release-1.2 | STATUS bit 9 (BIST mode) and revision 2, made on the 1.1 base by metal alone (eco-01-status-bist); the lane unchanged |
| 1.3 | b385d27 | release-1.3 | the function of 1.2 on a new base: every macro clock gated on its access and three register banks gated on their load, sign-off power 56% below 1.2 at the lane and 54% at the top (power-01-split, power-02-gating), revision 3, a trial metal-only change on the new base (eco-03-top-trial) |
| 1.4 | 5656ea5 | release-1.4 | the 1.50 GHz grade (667 ps) on a new base: register files' write clocks 40 ps after their registers, the dealer's full flag, the output stage's register pair read through a select and the crossbar's source registers loading while empty, an 11-operation BIST, revision 4, a trial metal-only change on the new base (speed-01-paths, speed-02-grade, eco-04-top-trial) |

Releases 1.1 to 1.4 are **signed off** under the release bars (runs
release-1.1 to release-1.4): `make signoff SIGNOFF_FLAGS=--release` on a
clean clone gave SIGNOFF PASS for `bex_lane` (29 passed) and `bex_top`
(31 or 32 passed, the release LVS fault caught). Release 1.4's run on a clean clone, built from an empty build
folder and
brought to commit 5656ea5 by commits that change only records, documents
and one bad input, gave both layouts byte for byte as in its development
build and passed both sign-offs at their first run (run release-1.4):

    SIGNOFF PASS bex_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bex_top: 31 passed; not applicable: frozen, antenna, rebuilt

The RTL changed four times after the freeze of release 1.0 (commit
4ad7718): the revision wrapper of release 1.1 (specification, section 9.5),
the STATUS bit 9 of release 1.2 behind the package's ECO level (interface
specification, sections 8 and 16), the clock gates of release 1.3
(specification, section 10.1), made with run power-01-split as its reason,
and the grade changes of release 1.4 (specification, section 14: the
dealer's full flag, the output stage's register pair, the crossbar's
source registers and the 11-operation BIST), made with run speed-01-paths
as its reason. `tools/README.rst` lists the tools and which of them runs
each step.

## Targets and results

Each target of the specification stands against its figure in the newest
run, with the run record in `runs/`. The figures of release 1.4 come from
its release run on a clean clone of commit 5656ea5 (run release-1.4); the
timing by endpoint kind was first read on the same layouts in run
speed-02-grade. Release 1.4 runs the core clock at 667 ps (1.50 GHz),
release 1.3 at 714 ps. Figures that rest on the SRAMs' typical-only views
are estimates.

| Target | Limit | Release 1.4 | Release 1.3 | Run |
| --- | --- | --- | --- | --- |
| Power, lane | at most 10% above 1.3: 75.6 mW | 71.6 mW at 1.50 GHz | 68.7 mW at 1.40 GHz | release-1.4 (lane sign-off) |
| Power, top with its lanes | at most 10% above 1.3: 337.9 mW | 320.9 mW at 1.50 GHz (34.6 mW its own) | 307.2 mW (32.3 mW its own) | release-1.4 (top sign-off) |
| Core clock, lane | 667 ps (714 ps in 1.3), setup and hold at SS and FF, every mode | setup +6.3 ps at SS in func and bist (+1,827.7 ps in shift and capture), +77.6 ps at TT, +116.1 ps at FF; hold +21.2 ps at SS, +12.9 ps at TT, +7.0 ps at FF | setup +19.7 ps at SS, hold +5.5 ps at FF | release-1.4, speed-02-grade (`scripts/timing_split.py`) |
| Core clock, top | 667 ps (714 ps), setup and hold at SS and FF, every mode | registers +14.2 ps at SS in func and bist, +114.3 ps at TT, +153.3 ps at FF; lockup latches 0.0 ps (4 of 71 borrow at most 34.8 ps of a 290 ps window); hold +23.9 ps at SS, +15.7 ps at TT, +8.7 ps at FF | registers +8.7 ps at SS, 34 of 70 latches borrowing, hold +5.0 ps at FF | release-1.4, speed-02-grade |
| Clock gate enables | setup and hold at SS and FF, every mode | lane setup +33.9 ps at SS, hold +43.4 ps at FF; top setup +60.4 ps at SS, hold +95.5 ps at FF | lane +55.6 / +73.3 ps; top +72.6 / +84.1 ps | speed-02-grade |
| Outputs | setup and hold at SS and FF | lane +51.9 ps setup at SS, +52.1 ps hold at FF; top +69.1 ps and +58.8 ps | lane +48.6 / +55.4 ps; top +80.1 / +54.4 ps | speed-02-grade |
| Flat timing | positive slack across the hierarchy, every mode, SS and FF | every mode passes: setup 0.0 ps at SS (latches), +95.0 ps at FF; hold +21.1 ps at SS, +7.3 ps at FF; boundary data paths +53.4 ps setup and +42.5 ps hold or more | setup 0.0 ps, boundary +28.5 ps; hold +6.5 ps at FF | release-1.4 (`make flat-check`) |
| Throughput | at most 2.0 cycles per trapezoid | 2.000 on every strip | 2.000 | release-1.4 (sign-off bench) |
| Lane cells | 140,000 locked ceiling, 110,000 reach | 65,699 synthesized; 76,922 placed with the spares | 65,406; 74,575 | release-1.4 |
| Top cells | 40,000 planned, 60,000 size check | 43,028 synthesized; 64,145 placed with the spares | 43,400; 65,105 | release-1.4 |
| Clock gates | as the plan gives | lane 53 (29 memory, 12 register banks, 12 heap levels), top 2 memory | the same | release-1.4 |
| Outline | die area goals 30,920 and 186,810 um2 | die 585 x 319.32 um (186,802 um2), lane 125 x 247.32 um (30,915 um2), lane 69.9% final | the same, 69.9% | release-1.4 (`make checks`) |
| Top channels | at most 12 um | widest 10.92 um | 10.92 um | release-1.4 (`make checks`) |
| Scan | 60 chains within 2%, hops at most 60 um | 60 chains of 1,177 to 1,178 cells (0.08%), longest hop 59.3 um, 131 lockup latches; lane 15 chains | 60 chains of 1,168 to 1,187 cells, longest hop 46.1 um | release-1.4 |
| Scan flush, BIST on final netlists | every chain, 70 pass bits, planted faults | lane 15 of 15 and top 60 of 60 chains flushed; BIST passes with the planted fault, with every macro failing and with the fault chosen by the seed | the same | release-1.4 (`make gate`) |
| Memory clock gates | an edge exactly on each access | 102,907 accesses and 102,907 edges on 118 macro clock pins over 4,016 cycles, RTL and final netlists; lane mutant 11 fails it in all four lanes (12,120 edges without an access) | 102,619 accesses and edges | release-1.4 (`make cgate`) |
| Metal-only change | base layers and instances unchanged | trial on the 1.4 base: 15 base layers equal by XOR, 275,643 instances unchanged, 0 router violations | trial on the 1.3 base | eco-04-top-trial |
| Four-state run | no control output unknown after reset | pass, top and lane, RTL and final netlists | pass | release-1.4 (`make xcheck`) |
| SLVT share | at most 25% of cells | whole block 15.89% | 20.55% | release-1.4 (`make checks`) |
| Hold buffers | under 7% of cell area | whole block 2.19% (lane 3,793 hold buffers) | 1.48% | release-1.4 (`make checks`) |
| Clock slew | at most 60 ps (sign-off, TT) | lane 28.4 ps, top 23.2 ps | lane 25.9 ps, top 23.4 ps | release-1.4 (sign-off) |
| Static IR drop, lane | 0.4% at the workload | 0.189% VDD, 0.191% VSS at 71.6 mW | 0.255% VDD, 0.262% VSS | release-1.4 (lane sign-off) |
| Static IR drop, top | 2.0% at the workload | 0.706% VDD, 0.895% VSS at 320.9 mW; summed with the lane at the workload's power 0.86% VDD and 1.04% VSS against 2.4% (`make check-ir-sum`) | 0.676%, 0.878%; summed 0.89%, 1.09% | release-1.4 (top sign-off) |
| Equivalence | final netlists equal to the RTL | lane and top EQUIVALENT to the RTL at level 4 | the same at level 3 | release-1.4 (`make lane-equiv`, `make top-equiv`, sign-off) |
| Mutants | 85% of 30, 70% of 20 control | lane 27/30 (90%), control 20/20; top 30/30, control 20/20 | lane 27/30, top 30/30 and 19/20 | release-1.4 (sign-off) |
| Coverage | 90% of lines and branches | lane 100% lines and branches; top 99.85% lines, 99.69% branches | lane 100%; top 99.84% lines, 99.68% branches | release-1.4 (sign-off) |
| Hand-off views | built from the release layouts | built from the release clone and checked (`make handoff`, `make handoff-check`, 29 files, SHA-256 in the record); `sdc/*_func.sdc` at 667 ps | release 1.3's, 29 files | release-1.4 |

## Status

Closed:

- Specification, interface, design review table and integration notes in
  `doc/`, with every review finding tied to the test or run that covers it;
  the integration notes are written as the hand-off datasheet, give the
  power and clock gates of each level and say how a metal-only change is
  made and checked (sections 2.1 and 7).
- RTL of every unit at full size; the Python reference model, the generated
  test cases, and two Murphi models of the band protocol and the heap
  pipeline.
- The self-checking testbench (locked): twelve runs, passing at RTL and on
  both netlists of each level, two of them with faults planted in every
  macro model or in one chosen by the seed (run verify-03-bist-faults),
  with coverage and mutant scores and every surviving mutant argued; the
  memory clock gate check beside it (`make cgate`).
- Releases 1.1 to 1.4 signed off under the release bars (runs
  release-1.1 to release-1.4).
- Release 1.4, the 1.50 GHz grade: release 1.3 timed at 667 ps and its
  failing classes split path by path (run speed-01-paths), the plan and
  heap budget at 667 ps in the specification, section 14, read by a second
  reader (design review, G1 to G17), and the first attempt closing both
  levels and flat timing at 667 ps (run speed-02-grade). The grade is one
  setting (`constraints/grade.json`, `make check-grade`).
- Release 1.3's power work (runs power-01-split, power-02-gating).
- Trial metal-only changes on the 1.4 and 1.3 bases, not released (runs
  eco-04-top-trial, eco-03-top-trial); the lane's trial of 1.2 (run
  eco-02-lane-trial).
- Lane mutant 11 as sign-off draws it (a memory gate's test enable held at
  1) run through the memory clock gate check on the RTL: the check fails at
  that gate's write clock in each of the four lanes (`make cgate-mutant`,
  run verify-04-mutant11).
- The cause of release 1.3's hold buffers (1,670 to 2,427 in the lane):
  scan hops between differently gated registers and leaves beside the
  memory gates, at FF (run speed-01-paths, section 4).
- The hand-off views of release 1.4, built from its release clone.
- The project's own checks, each seen to fail on a bad input.

Open:

- Surviving mutants: lane 3 of 30 (1, 6 and 11), argued in runs
  verify-03-bist-faults and verify-04-mutant11. The bench cannot see
  mutant 11; the memory clock gate check does.
- The top's lockup latches at the lanes' scan inputs still borrow, 4 of 71
  in func and bist at SS, at most 34.8 ps of their 290 ps window. The
  chain planner ends a head near its lane's scan input only where short
  hops reach a free register, which none did on the 1.4 placement.
- The top unit bench `tb_top` (locked) expects IDCODE 0x10BE0001, the
  revision of release 1.0, and fails that one check since release 1.2; its
  other checks pass. It is not part of CI or sign-off.
- The locked gate and four-state benches run at 714 ps; they simulate
  without delays, so the period does not change what they check.
- Figures that rest on the SRAMs' typical-only views remain estimates.

## Building

The project needs the ASAP7 kit and the flow scripts that come with the
installed tools, `signoff` (the sign-off command, which the project calls and
never wraps), and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: RTL lint, cases, bench, coverage and mutants at both levels, four-state runs, both levels through detailed routing with their route gates, early sign-off and equivalence, the layout checks with their bad inputs, scan flush, BIST and the memory clock gate check on the final netlists, and flat timing |
| `make lane`, `make top` | one level through its last stage (`build/lane/final`, `build/top/final`) |
| `make signoff` | both levels from a clean build, one whole sign-off run each, then the project's scripts; `SIGNOFF_FLAGS=--release` for the release bars |
| `make checks`, `make check-grade`, `make check-gate`, `make gate`, `make cgate`, `make cgate-mutant`, `make xcheck`, `make flat-check`, `make ir-layers`, `make eco-base-compare` | the project's own checks, each with a `-bad` target that must fail |
| `make top-equiv`, `make top-setup-split`, `make top-clock-slew` | equivalence of the routed top, setup apart from the lockup latches, clock slew by pin |
| `make top-trial-eco`, `make lane-trial-eco`, `make lane-spare-map`, `make top-spare-map` | the trial metal-only changes on each level's base, and the spare maps |
| `make handoff`, `make handoff-check` | the hand-off views with their manifest, and the port check across them |
| `python3 scripts/power_split.py`, `python3 scripts/timing_split.py` | power by class and access duty, and slack by endpoint kind, from a sign-off run's folders |
| `python3 scripts/path_classes.py`, `python3 scripts/path_split.py` | failing endpoints by unit class, and the worst path of each class or of each lockup latch split item by item, from a sign-off run's folders |
| `python3 scripts/grade.py write` | writes the core grade of `constraints/grade.json` into both SDCs and both design files (`make check-grade` checks them) |
| `make model` | the Murphi models (outside CI) |
| `tb/run_bench.sh` | the twelve bench runs |

`build/` holds every result and may be a link to a cache folder; nothing in
it is committed.
