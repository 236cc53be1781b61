#!/usr/bin/env bash
# CI's checks short of a routed block, in lanes side by side. A lane is a grade and an outline (1125, 1250,
# 1125/full or 1250/full) and makes its targets in turn; the last line counts the steps.
set -u
log_dir=build/checks
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

run_lane() {
  local lane=$1
  local grade=${lane%%/*}
  local outline=compact
  [ "$lane" = "$grade" ] || outline=${lane##*/}
  shift
  local step
  for step in "$@"; do
    local name=${lane//\//-}-$step
    local start=$SECONDS
    if make --no-print-directory GRADE="$grade" OUTLINE="$outline" "$step" > "$log_dir/$name.log" 2>&1; then
      echo "PASS $name ($((SECONDS - start)) s)" | tee "$log_dir/$name.result"
    else
      echo "FAIL $name ($((SECONDS - start)) s), log $log_dir/$name.log" | tee "$log_dir/$name.result"
      tail -30 "$log_dir/$name.log"
      # later steps of a lane need the earlier ones
      for later in "$@"; do
        [ -e "$log_dir/${lane//\//-}-$later.result" ] || echo "FAIL ${lane//\//-}-$later (not run after $step)" > "$log_dir/${lane//\//-}-$later.result"
      done
      return
    fi
  done
}

# Synthesis of each grade, which both outlines then read
run_lane 1125 synth &
run_lane 1250 synth &
wait

# Sources, placed blocks of the four levels and the short checks
# The full-outline lanes run signoff-early right after placement and the compact lanes near their end, so that the
# six timing runs of each early sign-off do not all fall together.
run_lane 1125 signoff-sources &
run_lane 1125 place check-floorplan check-rails check-spares-placed check-placed equiv-placed signoff-early scan-sim \
  scan-sim-case &
run_lane 1250 place check-floorplan check-rails check-spares-placed check-placed equiv-placed signoff-early &
run_lane 1125/full place check-floorplan check-rails signoff-early equiv-placed check-spares-placed check-placed &
run_lane 1250/full place check-floorplan check-rails signoff-early equiv-placed check-spares-placed check-placed &
run_lane 1125 search-test xreset check-grade-limits halt-bench halt-bench-case halt-bench-flag-case halt-bench-override-case \
  capture-assertion-case gate-proofs enable-shares-case loader-assertion-case &
wait

# Outline rules, on both 1.125 GHz placements
run_lane 1125 check-outline-rules

passed=$(cat "$log_dir"/*.result | grep -c '^PASS')
failed=$(cat "$log_dir"/*.result | grep -c '^FAIL')
cat "$log_dir"/*.result | grep '^FAIL' || true
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
