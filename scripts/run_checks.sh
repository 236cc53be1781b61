#!/usr/bin/env bash
# The project's checks short of a routed block, in lanes side by side: the
# sign-off of the sources (bench, coverage, mutants) and of the ECO's patched
# sources with its reset run, the flow of each speed grade through placement with the checks of
# the placed block, and the short simulations. Each step is a make target of
# one grade; the last line counts the steps.
set -u
log_dir=build/checks
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

run_lane() {
  local grade=$1
  shift
  local step
  for step in "$@"; do
    local name=$grade-$step
    local start=$SECONDS
    if make --no-print-directory GRADE="$grade" "$step" > "$log_dir/$name.log" 2>&1; then
      echo "PASS $name ($((SECONDS - start)) s)" | tee "$log_dir/$name.result"
    else
      echo "FAIL $name ($((SECONDS - start)) s), log $log_dir/$name.log" | tee "$log_dir/$name.result"
      tail -30 "$log_dir/$name.log"
      # later steps of a lane need the earlier ones
      for later in "$@"; do
        [ -e "$log_dir/$grade-$later.result" ] || echo "FAIL $grade-$later (not run after $step)" > "$log_dir/$grade-$later.result"
      done
      return
    fi
  done
}

run_lane 1125 signoff-sources &
run_lane 1125 synth place check-floorplan check-spares-placed check-placed equiv-placed signoff-early scan-sim scan-sim-case &
run_lane 1250 synth place check-floorplan check-spares-placed check-placed equiv-placed signoff-early &
run_lane 1125 search-test xreset check-grade-limits eco-xreset &
run_lane 1125 eco-signoff-sources &
wait

passed=$(cat "$log_dir"/*.result | grep -c '^PASS')
failed=$(cat "$log_dir"/*.result | grep -c '^FAIL')
cat "$log_dir"/*.result | grep '^FAIL' || true
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
