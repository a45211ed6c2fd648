#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_models.sh             Protocol model checks and model self-check
# ----------------------------------------------------------------------
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
MODELS=$ROOT/model/murphi
OUT=$ROOT/build/model
THREADS=2
LIMIT=300
mkdir -p "$OUT"

FAILED=0

# ======================================================================
# Build and run one model file
# ======================================================================
# check NAME FILE THREADS EXPECT, EXPECT is pass or fail
check() {
    local name=$1 source=$2 threads=$3 expect=$4
    local log=$OUT/$name.log
    local start end result states

    if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
            --output "$OUT/$name.c" "$source" > "$OUT/$name.rumur.log" 2>&1; then
        echo "FAIL  $name: rumur could not translate $source"
        FAILED=1
        return
    fi
    if ! cc -std=c11 -O2 -mcx16 -o "$OUT/$name" "$OUT/$name.c" -lpthread \
            > "$OUT/$name.cc.log" 2>&1; then
        echo "FAIL  $name: the verifier did not compile"
        FAILED=1
        return
    fi

    start=$(date +%s.%N)
    timeout "$LIMIT" "$OUT/$name" > "$log" 2>&1
    local status=$?
    end=$(date +%s.%N)
    local seconds
    seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')

    if [ "$status" -eq 124 ]; then
        echo "FAIL  $name: over ${LIMIT} s"
        FAILED=1
        return
    fi
    if grep -q "No error found" "$log"; then
        result=pass
    elif grep -q "error(s) found" "$log"; then
        result=fail
    else
        echo "FAIL  $name: verifier ended without a result (status $status), see $log"
        FAILED=1
        return
    fi

    if [ "$result" = pass ] && [ "$expect" = pass ]; then
        echo "PASS  $name: $states, ${seconds} s"
    elif [ "$result" = fail ] && [ "$expect" = fail ]; then
        local message
        message=$(grep -A2 "error trace for the error" "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
        echo "PASS  $name: counterexample as expected ($message), $states, ${seconds} s"
    else
        echo "FAIL  $name: result $result where $expect was expected, see $log"
        FAILED=1
    fi
}

# variant NAME SOURCE SED-EXPRESSION writes a copy with one switch changed
variant() {
    local name=$1 source=$2 expression=$3
    sed -e "$expression" "$source" > "$OUT/$name.m"
    if cmp -s "$source" "$OUT/$name.m"; then
        echo "FAIL  $name: the switch was not found in $source"
        FAILED=1
        return 1
    fi
}

# ======================================================================
# Band protocol
# ======================================================================
check band_protocol "$MODELS/band_protocol.m" "$THREADS" pass

variant band_protocol_2x2 "$MODELS/band_protocol.m" 's/^  DESTS       : 1;/  DESTS       : 2;/' \
    && check band_protocol_2x2 "$OUT/band_protocol_2x2.m" "$THREADS" pass

variant band_protocol_3x2 "$MODELS/band_protocol.m" \
    's/^  SOURCES     : 2;/  SOURCES     : 3;/; s/^  DESTS       : 1;/  DESTS       : 2;/; s/^  BANDS       : 3;/  BANDS       : 4;/' \
    && check band_protocol_3x2 "$OUT/band_protocol_3x2.m" "$THREADS" pass

variant band_protocol_1heap "$MODELS/band_protocol.m" 's/^  HEAPS       : 2;/  HEAPS       : 1;/' \
    && check band_protocol_1heap "$OUT/band_protocol_1heap.m" "$THREADS" pass

variant band_protocol_parity "$MODELS/band_protocol.m" 's/^  PARITY_ONLY : false;/  PARITY_ONLY : true;/' \
    && check band_protocol_parity "$OUT/band_protocol_parity.m" 1 fail

# ======================================================================
# Heap level pipeline
# ======================================================================
check heap_pipeline "$MODELS/heap_pipeline.m" "$THREADS" pass

variant heap_pop_from_last "$MODELS/heap_pipeline.m" 's/^  POP_FROM_LAST     : false;/  POP_FROM_LAST     : true;/' \
    && check heap_pop_from_last "$OUT/heap_pop_from_last.m" 1 fail

variant heap_no_bypass "$MODELS/heap_pipeline.m" 's/^  if bypass_live\[l\] & bypass\[l\].slot = s then/  if false \& bypass_live[l] \& bypass[l].slot = s then/' \
    && check heap_no_bypass "$OUT/heap_no_bypass.m" 1 fail

variant heap_fill_gap_1 "$MODELS/heap_pipeline.m" 's/^  FILL_TO_DRAIN_GAP : 2;/  FILL_TO_DRAIN_GAP : 1;/' \
    && check heap_fill_gap_1 "$OUT/heap_fill_gap_1.m" 1 fail

variant heap_pop_spacing_1 "$MODELS/heap_pipeline.m" 's/^  POP_SPACING       : 2;/  POP_SPACING       : 1;/' \
    && check heap_pop_spacing_1 "$OUT/heap_pop_spacing_1.m" 1 fail

# ======================================================================
# Reference model geometry
# ======================================================================
if python3 "$ROOT/model/bex_model.py" self-check --count 10000 > "$OUT/self_check.log" 2>&1; then
    echo "PASS  $(cat "$OUT/self_check.log")"
else
    echo "FAIL  $(head -1 "$OUT/self_check.log")"
    FAILED=1
fi
if python3 "$ROOT/model/bex_model.py" self-check --count 2000 --no-crossing-split \
        > "$OUT/self_check_broken.log" 2>&1; then
    echo "FAIL  self-check passed a cut without crossing splits"
    FAILED=1
else
    echo "PASS  $(head -1 "$OUT/self_check_broken.log"), as expected"
fi

exit $FAILED
