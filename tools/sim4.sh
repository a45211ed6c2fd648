#!/usr/bin/env bash
# ----------------------------------------------------------------------
# sim4.sh                   Four-state simulation of one bench run
# ----------------------------------------------------------------------
# Usage: tools/sim4.sh FILE_LIST TOP [PLUSARGS ...]
set -euo pipefail

list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --threads 1 --build-threads 3 "$@"
