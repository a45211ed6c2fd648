# ----------------------------------------------------------------------
# verify.mk                 Verification, CI and sign-off targets
# ----------------------------------------------------------------------

VERIFY     := $(BUILD)/verify
SIGNOFF_J  ?= 4
# --release for the release bars
SIGNOFF_FLAGS ?=
RTL_FILES  := rtl/bex_pkg.sv $(filter-out rtl/bex_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
              $(sort $(wildcard rtl/macros/*.sv))
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                   $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

.PHONY: rtl-lint cases model bench-top bench-lane function bench-scan-bad ci signoff signoff-lane signoff-top

# ======================================================================
# RTL and reference model
# ======================================================================
# Lint stops on errors only; style warnings are read by hand.
rtl-lint:
	mkdir -p $(VERIFY)
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	  --top-module bex_top $(RTL_FILES) -v $(KIT_CELL_MODELS) 2>&1 | tee $(VERIFY)/lint.log
	! grep -q '%Error' $(VERIFY)/lint.log

# The committed cases must be exactly what the generator writes, and the
# reference model's geometric self-check must pass.
cases:
	python3 model/bex_model.py self-check
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	python3 model/bex_model.py check-case tests/cases/*/ tests/cases/*/part2

# Protocol models, outside CI
model:
	model/run_models.sh

# ======================================================================
# Testbench, coverage and mutants through sign-off
# ======================================================================
bench-top: $(TOP_NO_BUMPS)
	$(SIGNOFF) run signoff/bex_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) \
	  -D bump_sources=$(TOP_NO_BUMPS) --out $(VERIFY)/top-function

bench-lane:
	$(SIGNOFF) run signoff/bex_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) \
	  --out $(VERIFY)/lane-function

function: bench-lane bench-top

# ======================================================================
# Scan strobe window, bad input
# ======================================================================
# The bench built as the sign-off bench check builds it. Its tap_bist run
# with +scan_late changes scan_in again at seven eighths of every shift
# cycle, outside its input window, and the RTL's lockup latches pass that
# change straight to scan_out. The strobe window rule and the clock edge
# rule must each fail on exactly those 64 changes.
BENCH_RTL := $(VERIFY)/bench-rtl

$(BENCH_RTL)/obj/bench: $(RTL_FILES) $(wildcard tb/*.sv) tb/bench.f
	mkdir -p $(BENCH_RTL)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
	  --x-initial unique --x-assign unique --top-module bex_tb -o bench \
	  --Mdir $(BENCH_RTL)/obj -j 2 --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(RTL_FILES) $(shell cat tb/bench.f) $(addprefix -v ,$(KIT_CELL_MODELS)) \
	  > $(BENCH_RTL)/build.log 2>&1 || { grep -m 20 '%Error' $(BENCH_RTL)/build.log; exit 1; }

# The core period of the grade, as sign-off's bench takes it
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(*[c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"])')

bench-scan-bad: $(BENCH_RTL)/obj/bench
	$< +verilator+seed+1 +test=tap_bist +scan_late +period_ns=$(CORE_PERIOD_NS) > $(BENCH_RTL)/scan_bad.log 2>&1 || true
	grep -m 3 '^ERROR' $(BENCH_RTL)/scan_bad.log || true
	grep -E '^scan shift:|^BENCH' $(BENCH_RTL)/scan_bad.log || tail -n 20 $(BENCH_RTL)/scan_bad.log
	grep -q '^scan shift: scan_out changed 128 times, 64 of them in the strobe window, 64 away from a clock edge' $(BENCH_RTL)/scan_bad.log
	grep -q '^BENCH FAIL: 128 errors in test tap_bist' $(BENCH_RTL)/scan_bad.log
	echo "bench-scan-bad: the late scan_in fails the strobe window and clock edge rules, as it must"

# ======================================================================
# Continuous integration
# ======================================================================
# Both levels at full size through detailed routing, each held to its
# constraints (early sign-off), its floorplan and scan targets and its
# route gate (no router violation or negative slack that signoff/pending
# does not list), the last netlist of each proved equal to its RTL, and
# the project's own checks of the final layouts and netlists, each with
# its bad input. The bench, coverage and mutants run beside the layout,
# which keeps to its own pinned cores.
.PHONY: ci-function ci-layout ci-lane ci-top ci-checks ci-checks-timing ci-checks-gate ci-checks-cells
ci:
	$(MAKE) -j2 -k ci-function ci-layout

ci-function:
	$(MAKE) -j1 check-grade check-grade-bad rtl-lint cases function xcheck-top xcheck-lane xcheck-bad bench-scan-bad

# The top starts as soon as the lane's views exist, and the lane's own
# checks run beside it on the lane's cores. The project's checks then run
# in three groups side by side: flat timing on its own cores, the
# gate-level simulations, and the layout scripts.
ci-layout:
	$(MAKE) -j1 lane
	$(MAKE) -j2 -k ci-lane ci-top
	$(MAKE) -j3 -k ci-checks-timing ci-checks-gate ci-checks-cells

ci-lane:
	$(MAKE) -j1 lane check-gate-lane lane-equiv lane-early

ci-top:
	$(MAKE) -j1 top check-gate-top top-equiv top-early

ci-checks: ci-checks-timing ci-checks-gate ci-checks-cells

ci-checks-timing:
	$(MAKE) -j1 -k flat-check flat-check-bad

ci-checks-gate:
	$(MAKE) -j1 -k gate xcheck-lane-gate xcheck-top-gate cgate

ci-checks-cells:
	$(MAKE) -j1 -k check-slvt check-hold-buffers check-utilization check-channels check-pin-order \
	  check-slvt-bad check-hold-buffers-bad check-utilization-bad check-channels-bad \
	  check-pin-order-bad check-gate-bad check-lane-ties check-lane-ties-bad \
	  check-scan-out-paths check-scan-out-paths-bad

# ======================================================================
# Sign-off, outside CI
# ======================================================================
# A whole sign-off run at each level, one at a time, then the project's
# own scripts on the same layouts, the summed drop among them.
.PHONY: signoff-scripts
signoff: signoff-lane signoff-top
	$(MAKE) -j1 -k signoff-scripts

signoff-lane: lane
	$(SIGNOFF) run signoff/bex_lane.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) --out $(VERIFY)/lane-signoff

signoff-top: top signoff-lane
	$(SIGNOFF) run signoff/bex_top.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) --out $(VERIFY)/top-signoff

signoff-scripts:
	$(MAKE) -j1 -k checks check-gate checks-bad gate xcheck flat-check flat-check-bad lane-equiv top-equiv \
	  top-setup-split top-clock-slew eco-base-compare top-trial-eco eco-base-compare-bad cgate
