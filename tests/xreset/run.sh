#!/bin/sh
# Four-state reset check of amber_ofu: run.sh OUT FILELIST. FOUR_STATE_SIM is
# the four-state simulator's wrapper from tools/, called as: $FOUR_STATE_SIM FILELIST TOP
set -u
out=${1:-build/xreset}
files=${2:-}

if [ -z "$files" ] || [ ! -s "$files" ]; then
  echo "XRESET FAIL: no file list"
  exit 1
fi

if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "XRESET FAIL: FOUR_STATE_SIM is not set"
  exit 1
fi

mkdir -p "$out"
log="$out/xreset.log"
$FOUR_STATE_SIM "$files" ofu_xreset_tb > "$log" 2>&1
status=$?
tail -n 20 "$log"

if [ $status -ne 0 ] || ! grep -q '^XRESET PASS' "$log"; then
  echo "XRESET FAIL (exit $status, log $log)"
  exit 1
fi
echo "XRESET PASS"
