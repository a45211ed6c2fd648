#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_lane_units.sh         Build and run the lane unit benches
# ----------------------------------------------------------------------
# Usage: tb/unit/lane/run_lane_units.sh [seed ...]
set -euo pipefail

cd "$(dirname "$0")/../../.."
out=${UNIT_OUT:-build/unit-lane}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi
mkdir -p "$out"

# Sources
sources=(
  rtl/bex_pkg.sv
  rtl/bex_skid.sv
  rtl/bex_lockup.sv
  rtl/bex_clock_gate.sv
  rtl/bex_bist_collar.sv
  rtl/bex_sram_sp.sv
  rtl/bex_sram_rf.sv
  rtl/macros/fakeram_256x128.sv
  rtl/macros/fakeregfile_32x46.sv
  rtl/macros/fakeregfile_64x64.sv
  rtl/macros/fakeregfile_128x64.sv
  rtl/bex_heap.sv
  rtl/bex_sorter.sv
  rtl/bex_def_cache.sv
  rtl/bex_stepper.sv
  rtl/bex_orient.sv
  rtl/bex_strip_cut.sv
  rtl/bex_lane.sv
)

# Cases and expected lane links from the reference model
for seed in "${seeds[@]}"; do
  python3 tb/unit/lane/lane_cases.py --out "$out/cases" --seed "$seed" > /dev/null
done

# Benches
for bench in tb_lane_expander tb_lane_ports; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY \
    --top-module "$bench" "${sources[@]}" "tb/unit/lane/$bench.sv" \
    -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    --Mdir "$out/obj_$bench" -o sim > "$out/$bench.build.log" 2>&1
done

# Runs: free output, random ready, and long stalls
failed=0
runs=0
for folder in "$out"/cases/*/; do
  for load in "+ready=100" "+ready=50" "+ready=70 +stall=300"; do
    runs=$((runs + 1))
    # shellcheck disable=SC2086
    result=$("$out/obj_tb_lane_expander/sim" "+case=${folder%/}" $load "+seed=$runs" | grep -E '^(PASS|FAIL)' || echo "FAIL ${folder%/}: no result")
    echo "$result ($load)"
    case $result in PASS*) ;; *) failed=$((failed + 1)) ;; esac
  done
done
runs=$((runs + 1))
result=$("$out/obj_tb_lane_ports/sim" | grep -E '^(PASS|FAIL)' || echo "FAIL lane ports: no result")
echo "$result"
case $result in PASS*) ;; *) failed=$((failed + 1)) ;; esac

echo "$runs runs, $failed failed"
[ "$failed" -eq 0 ]
