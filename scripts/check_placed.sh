#!/usr/bin/env bash
# Runs flow/check_placed.tcl on a DEF and fails on any finding or warning.
# check_placed.sh DEF SDC LOG; CHECK_LEFS and CHECK_LIBS come from the environment.
set -uo pipefail
def=$1
sdc=$2
log=$3

CHECK_DEF=$def CHECK_SDC=$sdc SCAN_EN_FREE=0 \
  openroad -exit -no_splash -threads 4 flow/check_placed.tcl > "$log" 2>&1
status=$?

failed=0
# STA-1212 is the kit's Liberty, which times some arcs from output pins
if grep -E '^FAIL|\[(WARNING|ERROR) (STA|ODB|ORD|PDN)-' "$log" | grep -v 'STA-1212'; then
  failed=1
fi
# check_setup prints nothing when the constraints are complete
if sed -n '/^CHECK setup/,/^CHECK macros/p' "$log" | grep -v -e '^CHECK' -e '^\[INFO' | grep .; then
  failed=1
fi
if [ $status -ne 0 ] || ! grep -q '^CHECK failures 0$' "$log"; then
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "check_placed: FAIL on $def with $sdc (log $log)"
  exit 1
fi
echo "check_placed: PASS on $def with $sdc"
