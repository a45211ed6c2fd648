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

![Routed top of release 1.3: input buffer macros in the west column, four lanes, crossbar and output stage in the north band, spare islands in the channels](runs/release-1.3-top.png)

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

Releases 1.1, 1.2 and 1.3 are **signed off** under the release bars (runs
release-1.1, release-1.2 and release-1.3): `make signoff
SIGNOFF_FLAGS=--release` on a clean clone gave SIGNOFF PASS for `bex_lane`
(29 passed) and `bex_top` (31 or 32 passed, the release LVS fault caught),
release 1.2's top after its RTL-level synthesis was built by its own target
(commit a4d4776 mends that). Release 1.3's run on commit b385d27 built both
levels from an empty build folder and passed every step at its first run,
`make signoff-scripts`, `make handoff` and `make handoff-check` included:

    SIGNOFF PASS bex_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bex_top: 31 passed; not applicable: frozen, antenna, rebuilt

The RTL changed three times after the freeze of release 1.0 (commit
4ad7718): the revision wrapper of release 1.1 (specification, section 9.5),
the STATUS bit 9 of release 1.2 behind the package's ECO level (interface
specification, sections 8 and 16), and the clock gates of release 1.3
(specification, section 10.1), made with run power-01-split as its reason.
`tools/README.rst` lists the tools and which of them runs each step.

## Targets and results

Each target of the specification stands against its figure in the newest
run, with the run record in `runs/`. The figures of release 1.3 were first
made in the development build of commit beba4ec's design (run
power-02-gating) and made again, equal to the last digit that sign-off
writes, by the release run on a clean clone of commit b385d27 (run
release-1.3). Figures that rest on the SRAMs' typical-only views are
estimates.

| Target | Limit | Release 1.3 | Release 1.2 | Run |
| --- | --- | --- | --- | --- |
| Power, lane | 124.9 mW (20% below 1.2) | 68.7 mW | 156.2 mW | power-02-gating (lane sign-off) |
| Power, top with its lanes | 531.0 mW (20% below 1.2) | 307.2 mW (32.3 mW its own) | 663.7 mW (39.0 mW) | power-02-gating (top sign-off) |
| Core clock, lane | 714 ps, setup and hold at SS and FF, every mode | setup +19.7 ps at SS in func and bist (+1,002.6 ps in shift and capture), +89.1 ps at TT, +104.9 ps at FF; hold +24.4 ps at SS, +14.7 ps at TT, +5.5 ps at FF in every mode | setup +4.4 ps at SS, hold +5.5 ps at FF | power-02-gating (lane sign-off) |
| Core clock, top | 714 ps, setup and hold at SS and FF, every mode | registers +8.7 ps at SS in func and bist, +122.0 ps at TT, +179.9 ps at FF; lockup latches 0.0 ps (borrowing); hold +24.7 ps at SS, +10.9 ps at TT, +5.0 ps at FF; 84 of 84 slack items | registers +21.8 ps at SS, hold +7.4 ps at FF | power-02-gating (top sign-off, `scripts/timing_split.py`) |
| Clock gate enables | setup and hold at SS and FF, every mode | lane setup +55.6 ps at SS, hold +73.3 ps at FF; top setup +72.6 ps at SS, hold +84.1 ps at FF | no memory gates | power-02-gating (`scripts/timing_split.py`) |
| Top setup apart from lockup latches | reported per mode | func and bist at SS: registers +9.8 ps (dealer `queue_full`), 34 of 70 latches borrowing; at FF registers +173.3 ps, latches +52.1 ps with none borrowing; shift and capture: 60 of 130 latches borrow, registers +1,243.6 ps | registers +23.1 ps, no latch borrowing in func and bist | power-02-gating (`make top-setup-split`) |
| Flat timing | positive slack across the hierarchy, every mode, SS and FF | every mode passes: setup 0.0 ps at SS (latches), +52.1 ps at FF in func and bist; hold +24.7 ps at SS, +6.5 ps at FF; every boundary data path +28.5 ps setup and +25.8 ps hold or more | setup +14.3 ps, hold +5.7 ps at FF | power-02-gating (`make flat-check`) |
| Throughput | at most 2.0 cycles per trapezoid | 2.000 on every strip | 2.000 | power-02-gating (sign-off bench) |
| Lane cells | 140,000 locked ceiling, 110,000 reach | 65,406 synthesized; 74,575 placed with the spares | 65,724; 73,686 | power-02-gating |
| Top cells | 40,000 planned, 60,000 size check | 43,406 synthesized; 65,105 placed with the spares | 43,129; 64,321 | power-02-gating |
| Clock gates | as the plan gives | lane 53 (29 memory, 12 register banks, 12 heap levels), top 2 memory | lane 12 | power-02-gating |
| Spare cells | about 1 to 2% of cell area | lane 69 islands, 1,242 cells, 131.8 um2; top 88 islands, 1,584 cells, 168.1 um2; revision ties 24 | the same | spares-01-plan, power-02-gating |
| Outline | near 2:1, lanes start at 63%; die area goals 30,920 and 186,810 um2 | die 585 x 319.32 um (186,802 um2), lane 125 x 247.32 um (30,915 um2) at 62.9% to start, 69.9% final | 69.1% final | power-02-gating (`make checks`) |
| Top channels | at most 12 um | widest 10.92 um | 10.92 um | power-02-gating (`make checks`) |
| Scan | 60 chains within 2%, hops at most 60 um | 60 chains of 1,168 to 1,187 cells (1.60%), longest hop 46.1 um, 130 lockup latches; lane 15 chains of 988 | 0.08%, 57.9 um | power-02-gating |
| Scan flush, BIST on final netlists | every chain, 70 pass bits, planted faults | lane 15 of 15 and top 60 of 60 chains flushed; BIST passes with the planted fault at bit 51, with every macro failing and with the fault chosen by the seed | the same | power-02-gating (`make gate`) |
| Memory clock gates | an edge exactly on each access | 102,619 accesses and 102,619 edges on 118 macro clock pins, RTL and final netlists | no gates | power-02-gating (`make cgate`) |
| Metal-only change | base layers and instances unchanged | trial on the 1.3 base: 15 base layers equal by XOR, 276,341 instances unchanged, 0 router violations | 276,556 instances (release 1.2's change) | eco-03-top-trial |
| Four-state run | no control output unknown after reset | pass, top and lane, RTL and final netlists | pass | power-02-gating (`make xcheck`) |
| SLVT share | at most 25% of cells | whole block 20.55% | 16.57% | power-02-gating (`make checks`) |
| Hold buffers | under 7% of cell area | whole block 1.48% (lane 2,427 hold buffers) | 1.19% | power-02-gating (`make checks`) |
| Clock slew | at most 60 ps (sign-off, TT) | lane 25.9 ps, top 23.4 ps | 26.2 ps, 23.9 ps | power-02-gating (sign-off) |
| Static IR drop, lane | 0.4% at the workload | 0.255% VDD, 0.262% VSS at 68.7 mW | 0.289%, 0.286% | power-02-gating (lane sign-off) |
| Static IR drop, top | 2.0% at the workload | 0.676% VDD, 0.878% VSS at 307.2 mW; summed with the lane at the workload's power 0.89% VDD and 1.09% VSS against 2.4% (`make check-ir-sum`) | 1.526%, 1.656%; summed 0.84%, 0.90% | power-02-gating (top sign-off) |
| Equivalence | final netlists equal to the RTL | lane and top EQUIVALENT to the RTL at level 3 | lane; top through its level-2 synthesis | power-02-gating (`make lane-equiv`, `make top-equiv`, sign-off) |
| Mutants | 85% of 30, 70% of 20 control | lane 27/30 (90%), control 20/20; top 30/30, control 19/20 | lane 28/30, top 30/30 and 19/20 | power-02-gating (sign-off), release-1.3 |
| Coverage | 90% of lines and branches | lane 100% lines and branches; top 99.84% lines, 99.68% branches | the same | power-02-gating (sign-off) |
| Hand-off views | built from the release layouts | built from the release clone of b385d27 and checked (`make handoff`, `make handoff-check`, 29 files, SHA-256 in the record) | last built for 1.0 | release-1.3 |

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
- Releases 1.1, 1.2 and 1.3 signed off under the release bars (runs
  release-1.1, release-1.2 and release-1.3).
- Release 1.3's power: the split of release 1.2 (run power-01-split), and
  memory and register clock gating that takes the lane from 156.2 to 68.7
  mW and the top with its lanes from 663.7 to 307.2 mW (run
  power-02-gating), with the gates' enables timed apart and every macro
  clock shown to tick exactly on its accesses.
- A trial metal-only change on the 1.3 base, not released, with the
  base-layer comparison (run eco-03-top-trial); the lane's trial of 1.2
  (run eco-02-lane-trial).
- The hand-off views of release 1.3, built from its release clone.
- The project's own checks, each seen to fail on a bad input.

Open:

- Surviving mutants: lane 3 of 30 and top 1 of 20 control. Two lane
  survivors and the top's are argued in run verify-03-bist-faults. The new
  lane survivor holds one memory gate's test enable at 1, which leaves the
  gate open on every cycle and the function unchanged. The bench cannot
  see it. The memory clock gate check fails on sign-off's own change of it,
  made in a copy of the RTL, at that gate's write clock in each of the
  four lanes (`make cgate-mutant`, 3,024 edges without an access in each,
  run verify-04-mutant11).
- The top's lockup latches at the lanes' scan inputs borrow in func and
  bist (34 of 70 at SS), where none did in release 1.2.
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
| `make checks`, `make check-gate`, `make gate`, `make cgate`, `make xcheck`, `make flat-check`, `make ir-layers`, `make eco-base-compare` | the project's own checks, each with a `-bad` target that must fail |
| `make top-equiv`, `make top-setup-split`, `make top-clock-slew` | equivalence of the routed top, setup apart from the lockup latches, clock slew by pin |
| `make top-trial-eco`, `make lane-trial-eco`, `make lane-spare-map`, `make top-spare-map` | the trial metal-only changes on each level's base, and the spare maps |
| `make handoff`, `make handoff-check` | the hand-off views with their manifest, and the port check across them |
| `python3 scripts/power_split.py`, `python3 scripts/timing_split.py` | power by class and access duty, and slack by endpoint kind, from a sign-off run's folders |
| `make model` | the Murphi models (outside CI) |
| `tb/run_bench.sh` | the twelve bench runs |

`build/` holds every result and may be a link to a cache folder; nothing in
it is committed.
