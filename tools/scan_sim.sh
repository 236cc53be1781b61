#!/usr/bin/env bash
# Gate-level scan shift run in Poppy
# tools/scan_sim.sh FILE_LIST TOP [PLUSARGS..]
# Environment: SIM_THREADS, SIM_SEED, SCAN_SIM_TIMEOUT_S
set -euo pipefail

files=$1
top=$2
shift 2

# The kit's specify blocks are left out. With them a shift of every chain took 6 minutes in place of
# 4 seconds, and without SDF their paths have no delay anyway. Poppy was seen to shift correctly
# through 30 zero-delay buffers and a clock gate on the capturing flop's clock.
# The clock gate model has no timescale of its own, hence the default.
exec timeout "${SCAN_SIM_TIMEOUT_S:-900}" poppy sim -f "$files" --top "$top" \
  --seed "${SIM_SEED:-1}" --threads "${SIM_THREADS:-4}" \
  -nospecify --timescale 1ns/1ps "$@"
