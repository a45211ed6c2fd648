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

![Routed top of release 1.6: input buffer macros in the west column, four lanes, crossbar and output stage in the north band](runs/release-1.6-top.png)

![Routed lane of releases 1.5 and 1.6](runs/release-1.5-lane.png)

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
| 1.5 | 12d4028 | release-1.5 | four port defects mended on a new base (ready and valid held low through the synchronized core reset, the bus's pending flag cleared by the core reset pin, BIST mode leaving `STATUS[8]` and the counts, no pieces of zero height), `scan_en` timed in shift and capture, the top's drop fed from bumps on one 50 um grid, no retimed-register waiver, revision 5 |
| 1.6 | e67a9bc | release-1.6 | `STATUS[8]` set while the core reset pin is asserted, also with `clk_core` stopped, made on the 1.5 base by metal alone (one spare AO22 and the revision ties); the top's sign-off drop fed from the bumps written from the final layout at each build; revision 6 |

Releases 1.1 to 1.6 are **signed off** under the release bars (runs
release-1.1 to release-1.6): `make signoff SIGNOFF_FLAGS=--release` on a
clean clone gave SIGNOFF PASS for `bex_lane` (29 passed) and `bex_top`
(31 or 32 passed, the release LVS fault caught). Release 1.6's run took a
clean clone with an empty build folder, built at commits 6bd9562 (lane)
and cde8fef (top) and brought to e67a9bc by commits that change only a
gate-level make target and the specification; both levels passed at their
first run, and their final DEFs are byte for byte those of the
development build (run release-1.6):

    SIGNOFF PASS bex_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bex_top: 32 passed; not applicable: antenna, rebuilt

`.ci/run` (`make ci`) passed on another clean clone of commit ce19e47
with an empty build folder and no HOME, in 53 minutes on this machine
(run release-1.6).

The project's own scripts pass on those layouts, with one listed miss in
`signoff/pending`: the lane starts at 63.5% of its core against the 63%
of the requirements (`make check-utilization`), since synthesis of the
1.5 RTL is 2% larger in the unchanged die.

Release 1.6 is the routed base of release 1.5 changed in metal alone. The
top's route stage writes the base (`build/top/base`, synthesized at ECO
level 5, `TOP_BASE_LEVEL`), and a stage of `make top` makes the change of
level 6 (`TOP_ECO_LEVEL`) on it with `flow/top/eco.tcl` and the plan
`flow/top/status_plan.tcl` into `build/top/final`. The metal-only change
of release 1.2 (`scripts/eco_plan.py`) runs at its own commit, a4d4776,
and no build or CI target calls it.

The RTL changed six times after the freeze of release 1.0 (commit
4ad7718): the revision wrapper of release 1.1 (specification, section 9.5),
the STATUS bit 9 of release 1.2 behind the package's ECO level (interface
specification, sections 8 and 16), the clock gates of release 1.3
(specification, section 10.1), made with run power-01-split as its reason,
the grade changes of release 1.4 (specification, section 14: the
dealer's full flag, the output stage's register pair, the crossbar's
source registers and the 11-operation BIST), made with run speed-01-paths
as its reason, the port mends of release 1.5 (interface
specification, sections 5.3, 8 and 9), each with a check of the top-level
testbench that fails on release 1.4 as its reason (run release-1.5), and
the core reset pin counted into `STATUS[8]` at ECO level 6 (interface
specification, sections 8 and 16), with the bench's `status_in_reset`
check that fails on release 1.5 as its reason (run release-1.6). In
release 1.5 the heap's pipeline arrays are also declared packed, with the
same function, so that sign-off's register comparison pairs them. `tools/README.rst` lists the tools and which of them runs
each step.

## Targets and results

Each target of the specification stands against its figure in the newest
run, with the run record in `runs/`. The figures of release 1.6 come from
its release run on a clean clone of commit e67a9bc (run release-1.6),
release 1.5's from its own (run release-1.5). Both run the core clock at
667 ps (1.50 GHz). Release 1.6 keeps the cells and places of release 1.5,
so most figures repeat; the run measured each again. Figures that rest on
the SRAMs' typical-only views are estimates.

| Target | Limit | Release 1.6 | Release 1.5 | Run |
| --- | --- | --- | --- | --- |
| Power, lane | at most 10% above 1.3: 75.6 mW | 72.1 mW | 72.1 mW | release-1.6 (lane sign-off) |
| Power, top with its lanes | at most 10% above 1.3: 337.9 mW | 323.5 mW (35.2 mW its own) | 323.5 mW (35.2 mW its own) | release-1.6 (top sign-off) |
| Core clock, lane | 667 ps, setup and hold at SS and FF, every mode | setup +1.5 ps at SS in func and bist (+999.7 ps in shift and capture), +91.8 ps at FF; hold +20.3 ps at SS, +5.0 ps at FF | setup +1.5 ps at SS in func and bist (+999.7 ps in shift and capture), +76.2 ps at TT, +91.8 ps at FF; hold +20.3 ps at SS, +12.3 ps at TT, +5.0 ps at FF | release-1.6 (`scripts/timing_split.py` on the sign-off folders) |
| Core clock, top | 667 ps, setup and hold at SS and FF, every mode | registers +6.0 ps at SS in func and bist, +157.4 ps at FF; lockup latches 0.0 ps (borrowing in func and bist, within their windows); hold +32.8 ps at SS, +9.2 ps at FF | registers +6.0 ps at SS in func and bist, +114.5 ps at TT, +157.4 ps at FF; lockup latches 0.0 ps (8 of 89 borrow in func and bist, within their windows); hold +32.8 ps at SS, +17.1 ps at TT, +9.2 ps at FF | release-1.6 |
| Scan enable, half period at the pin | 2.5 ns of 5 ns, setup and hold, shift and capture | lane +1,225.2 ps setup at SS, +21.1 ps hold at FF; top (lanes by their views) +274.1 ps and +51.6 ps; flat across both levels +288.4 ps and +52.5 ps | lane +1,225.2 ps setup at SS, +21.1 ps hold at FF; top (lanes by their views) +274.2 ps and +51.6 ps; flat across both levels +288.4 ps and +52.5 ps | release-1.6 (`scripts/timing_split.py`, `make flat-check`) |
| Clock gate enables | setup and hold at SS and FF, every mode | lane setup +51.1 ps at SS, hold +21.1 ps at FF; top +47.1 ps and +51.6 ps | lane setup +51.1 ps at SS, hold +21.1 ps at FF (test enables in shift); top +47.1 ps and +51.6 ps | release-1.6 |
| Outputs | setup and hold at SS and FF | lane +45.0 ps setup at SS, +55.0 ps hold at FF; top +69.6 ps and +54.3 ps | lane +45.0 ps setup at SS, +55.0 ps hold at FF; top +70.4 ps and +54.3 ps | release-1.6 |
| Flat timing | positive slack across the hierarchy, every mode, SS and FF | every mode passes: setup 0.0 ps at SS (latches), +95.2 ps at FF; hold +21.3 ps at SS, +5.8 ps at FF; boundary data paths +41.2 ps setup and +36.3 ps hold or more | every mode passes: setup 0.0 ps at SS (latches), +95.2 ps at FF; hold +21.3 ps at SS, +5.8 ps at FF; boundary data paths +41.2 ps setup and +36.3 ps hold or more | release-1.6 (`make flat-check`) |
| Throughput | at most 2.0 cycles per trapezoid | 2.000 on every strip | 2.000 on every strip | release-1.6 (sign-off bench) |
| Lane cells | 140,000 locked ceiling, 110,000 reach | 67,029 synthesized; 75,861 placed with the spares | 67,029 synthesized; 75,861 placed with the spares | release-1.6 |
| Top cells | 40,000 planned, 60,000 size check | 43,539 synthesized at level 6 (the base: 42,971); 64,803 placed with the spares | 42,971 synthesized; 64,803 placed with the spares | release-1.6 |
| Clock gates | as the plan gives | lane 53, top 2 memory | lane 53 (29 memory, 12 register banks, 12 heap levels), top 2 memory | release-1.6 |
| Outline | die area goals 30,920 and 186,810 um2 | die 585 x 319.32 um (186,802 um2), lane 125 x 247.32 um (30,915 um2), lane 69.6% final | die 585 x 319.32 um (186,802 um2), lane 125 x 247.32 um (30,915 um2), lane 69.6% final | release-1.6 (`make checks`) |
| Top channels | at most 12 um | widest 10.92 um | widest 10.92 um | release-1.6 (`make checks`) |
| Scan | 60 chains within 2%, hops at most 60 um | 60 chains of 1,177 to 1,178 cells (0.08%), longest hop 47.0 um, 149 lockup latches; lane 15 chains | 60 chains of 1,177 to 1,178 cells (0.08%), longest hop 47.0 um, 149 lockup latches; lane 15 chains | release-1.6 |
| Scan flush, BIST on final netlists | every chain, 70 pass bits, planted faults | lane 15 of 15 and top 60 of 60 chains flushed; BIST passes clean, with the planted fault, with every macro failing and with the fault chosen by the seed; the bench's `powerup_bus` run passes on the final netlists and fails on the base (`make gate-status`, `make gate-status-base`) | lane 15 of 15 and top 60 of 60 chains flushed; BIST passes clean, with the planted fault, with every macro failing and with the fault chosen by the seed | release-1.6 (`make gate`) |
| Memory clock gates | an edge exactly on each access | 102,907 edges on 118 macro clock pins over 4,016 cycles, one on each access, RTL and final netlists; lane mutant 11 fails it (12,120 edges without an access) | 102,907 edges on 118 macro clock pins over 4,016 cycles, one on each access, RTL and final netlists; lane mutant 11 fails it in all four lanes (12,120 edges without an access) | release-1.6 (`make cgate`) |
| Metal-only change | base layers and instances unchanged | the release itself: one spare AO22 and revision ties 5 to 6, 14 pin connections, 12 nets routed again, 0 router violations; 15 base layers equal by XOR, 275,900 instances unchanged; sign-off `frozen` 0 changes; trial on the final layout, revision 6 to 7, passes | trial on the 1.5 base: `irq` inverted by a spare inverter, revision 5 to 6, 11 pin connections; 15 base layers equal by XOR, 275,900 instances unchanged, 0 router violations | release-1.6 (`make top-trial-eco`, `make eco-base-compare`) |
| Four-state run | no control output unknown after reset | pass, top and lane, RTL and final netlists | pass, top and lane, RTL and final netlists | release-1.6 (`make xcheck`) |
| SLVT share | at most 25% of cells | whole block 18.20% | whole block 18.20% (lane 17.73%, top 20.39%) | release-1.6 (`make checks`) |
| Hold buffers | under 7% of cell area | whole block 1.45% | whole block 1.45% (lane 1,969 hold buffers, top 2,899) | release-1.6 (`make checks`) |
| Clock slew | at most 60 ps (sign-off, TT) | lane 29.5 ps, top 23.9 ps | lane 29.5 ps, top 23.9 ps | release-1.6 (sign-off) |
| Static IR drop, lane | 0.4% at the workload | 0.258% VDD, 0.253% VSS at 72.1 mW | 0.258% VDD, 0.253% VSS at 72.1 mW | release-1.6 (lane sign-off) |
| Static IR drop, top | 2.0% at the workload, bumps on one 50 um grid | 0.966% VDD, 1.043% VSS at 323.5 mW, fed from the 84 bumps of the one grid (252 VDD and 378 VSS points written from the final DEF); summed with the lane 1.18% VDD and 1.25% VSS against 2.4% (`make check-ir-sum`) | 0.83% VDD, 1.03% VSS at 323.5 mW, from feed points of the one grid that its commit did not hold (its configuration fed the two grids of 1.4); summed with the lane at the workload's power 1.05% VDD and 1.24% VSS against 2.4% (`make check-ir-sum`) | release-1.6 (top sign-off, `make check-ir-sum`) |
| Bump grid | bumps on a 50 um grid | one grid of 12 x 7 sites from (25, 10) um, the rails alternating, 42 bumps a rail, every pad inside the die, now the one that sign-off feeds | one grid of 12 x 7 sites from (25, 10) um, the rails alternating, 42 bumps a rail, every pad inside the die (integration notes, section 2) | release-1.6 |
| Equivalence | final netlists equal to the RTL | lane EQUIVALENT to the RTL; top: the RTL at level 6 equal to its own synthesis, and that equal to the final netlist (`make top-equiv`), sign-off `equiv` and `rtl` pass | lane and top EQUIVALENT to the RTL at level 5 | release-1.6 (`make lane-equiv`, `make top-equiv`, sign-off) |
| Register comparison | every register paired, none waived without cause | lane and top pass with no retimed register listed | lane and top pass with no retimed register listed | release-1.6 (sign-off `rtl`) |
| Mutants | 85% of 30, 70% of 20 control | lane 27/30 (90.0%), control 20/20; top 29/30 (96.7%), control 20/20 | lane 26/30 (86.7%), control 20/20; top 29/30 (96.7%), control 20/20 | release-1.6 (sign-off) |
| Coverage | 90% of lines and branches | lane 100% lines and branches; top 99.85% lines, 99.69% branches | lane 100% lines and branches; top 99.85% lines, 99.69% branches | release-1.6 (sign-off) |
| Hand-off views | built from the release layouts | built from the release clone and checked (`make handoff`, `make handoff-check`, 29 files, manifest SHA-256 9f81da07873bb3ac...); the top's abstract carries the 84 bumps of the one grid | built from the release clone and checked (`make handoff`, `make handoff-check`, 29 files, manifest SHA-256 1a9b47442901fbc1...); the top's abstract carries the 84 bumps of the one grid | release-1.6 |

## Status

Closed:

- Specification, interface, design review table and integration notes in
  `doc/`, with every review finding tied to the test or run that covers it;
  the integration notes are written as the hand-off datasheet, give the
  power, clock gates, bump grid and clock range of each level and say how a
  metal-only change is made and checked (sections 2, 3.1 and 7).
- RTL of every unit at full size; the Python reference model, the generated
  test cases, and two Murphi models of the band protocol and the heap
  pipeline.
- The self-checking top-level testbench: twelve runs, passing at RTL and on
  both netlists of each level, two of them with faults planted in every
  macro model or in one chosen by the seed (run verify-03-bist-faults),
  four of them also carrying the checks of release 1.5's port defects,
  each of which fails on release 1.4 (run release-1.5), and the `ahb` run
  the `status_in_reset` check of release 1.6, which fails on release 1.5
  and on the routed base without the metal-only change (run release-1.6);
  coverage and mutant
  scores with every surviving mutant argued; the memory clock gate check
  beside it (`make cgate`). The unit, gate-level and four-state benches are
  locked.
- Releases 1.1 to 1.6 signed off under the release bars (runs
  release-1.1 to release-1.6); releases 1.5 and 1.6 with the listed miss
  of the lane's starting utilization below.
- Release 1.6: `STATUS[8]` and the registers' core reset state follow the
  core reset pin while `clk_core` is stopped, made on the 1.5 base in
  metal alone, and the top's sign-off fed from the bumps that the build
  writes from the final layout (run release-1.6).
- Release 1.5: the four port defects of release 1.4 mended, `scan_en`
  timed in shift and capture at both levels and across them, the top's
  drop fed from bumps on one 50 um grid, and the lane's waiver over every
  heap register gone (run release-1.5).
- Release 1.4, the 1.50 GHz grade (runs speed-01-paths, speed-02-grade);
  the grade is one setting (`constraints/grade.json`, `make check-grade`).
- Release 1.3's power work (runs power-01-split, power-02-gating).
- Trial metal-only changes on the final layout of 1.6 and on the 1.5, 1.4
  and 1.3 bases, not released (runs release-1.6, release-1.5,
  eco-04-top-trial, eco-03-top-trial); the lane's trial
  of 1.2 (run eco-02-lane-trial). The metal-only change of release 1.2
  (`scripts/eco_plan.py` and the ECO stage of that release's make files)
  runs at its own commit, a4d4776; release 1.6 has a plan of its own
  (`flow/top/status_plan.tcl`), and no build or CI target calls the older
  one.
- Lane mutant 11 as sign-off draws it (a memory gate's test enable held at
  1) run through the memory clock gate check on the RTL: the check fails at
  that gate's write clock in each of the four lanes (`make cgate-mutant`,
  run verify-04-mutant11).
- The hand-off views of release 1.6, built from its release clone and checked.
- The project's own checks, each seen to fail on a bad input.

Open:

- The lane starts at 63.5% of its core, listed in `signoff/pending`
  against the requirements' 63% (`make check-utilization`); its final
  utilization is 69.6% against the 75% limit.
- Surviving mutants. Lane 1, 6 and 11, argued in runs
  verify-03-bist-faults and verify-04-mutant11 (lane 2 of release 1.5 is
  caught by the `orient` run's first-slice check in the draw of run
  release-1.6). Top 7, new in release 1.5: the input buffer's `ready_q`
  without its reset, which no port can show since `in_ready` now also takes
  the synchronized reset and the enable clears `ready_q` one edge into the
  reset (run release-1.5).
- The top's lockup latches at the lanes' scan inputs still borrow in func
  and bist at SS, within their windows. The chain planner ends a head near
  its lane's scan input only where short hops reach a free register, which
  none did on the 1.5 placement.
- The lane closes at +1.5 ps of setup at SS, on a reference port register;
  the routed repair rounds of the lane do not settle by themselves on this
  netlist, and its last stage (trim) sizes and swaps cells to close it
  (run release-1.5, section 4).
- The top unit bench `tb_top` (locked) expects IDCODE 0x10BE0001, the
  revision of release 1.0, and fails that one check since release 1.2; its
  other checks pass. It is not part of CI or sign-off.
- The locked gate and four-state benches run at 714 ps; they simulate
  without delays, so the period does not change what they check.
- Figures that rest on the SRAMs' typical-only views remain estimates.
- The polling part of `status_in_reset` (STATUS read from the clock start
  until `in_ready` rises) does not fail on release 1.5, whose core
  register is set at the first core edge; it fails only on a hand-applied
  change that clears that register at the release (run release-1.6). Its
  cap of four reported faults can hide a polled fault behind the
  clock-stopped ones.
- The top drop of release 1.5 in its record (0.83% VDD, 1.03% VSS) came
  from feed points that its commit did not hold; release 1.6 gives the
  drop of the committed flow (run release-1.6).

## Building

The project needs the ASAP7 kit and the flow scripts that come with the
installed tools, `signoff` (the sign-off command, which the project calls and
never wraps), and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: RTL lint, cases, bench, coverage and mutants at both levels, four-state runs, both levels through detailed routing with their route gates, early sign-off and equivalence, the layout checks with their bad inputs, scan flush, BIST and the memory clock gate check on the final netlists, and flat timing |
| `make lane`, `make top` | one level through its last stage (`build/lane/final`; the top's routed base in `build/top/base`, its metal-only change and the bump feed points in `build/top/final`) |
| `make signoff` | both levels from a clean build, one whole sign-off run each, then the project's scripts; `SIGNOFF_FLAGS=--release` for the release bars |
| `make checks`, `make check-grade`, `make check-gate`, `make gate` (with `gate-status`), `make cgate`, `make cgate-mutant`, `make xcheck`, `make flat-check`, `make ir-layers`, `make eco-base-compare` | the project's own checks, each with a `-bad` target that must fail |
| `make top-equiv`, `make top-equiv-base`, `make top-setup-split`, `make top-clock-slew` | equivalence of the final top (through the RTL's own synthesis at its level) and of the routed base, setup apart from the lockup latches, clock slew by pin |
| `make top-trial-eco`, `make lane-trial-eco`, `make lane-spare-map`, `make top-spare-map` | the trial metal-only changes on the top's final layout and the lane's base, and the spare maps |
| `make handoff`, `make handoff-check` | the hand-off views with their manifest, and the port check across them |
| `python3 scripts/power_split.py`, `python3 scripts/timing_split.py` | power by class and access duty, and slack by endpoint kind, from a sign-off run's folders |
| `python3 scripts/path_classes.py`, `python3 scripts/path_split.py` | failing endpoints by unit class, and the worst path of each class or of each lockup latch split item by item, from a sign-off run's folders |
| `python3 scripts/grade.py write` | writes the core grade of `constraints/grade.json` into both SDCs and both design files (`make check-grade` checks them) |
| `make model` | the Murphi models (outside CI) |
| `tb/run_bench.sh` | the twelve bench runs |

`build/` holds every result and may be a link to a cache folder; nothing in
it is committed.
