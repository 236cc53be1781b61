#!/usr/bin/env bash
# The project's checks short of a routed block, in three lanes side by side:
# the sign-off of the sources (bench, coverage, mutants), the flow through
# placement with the checks of the placed block, and the short simulations.
# Each step is a make target; the last line counts the steps.
set -u
log_dir=build/checks
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

run_lane() {
  local lane=$1
  shift
  local step
  for step in "$@"; do
    local start=$SECONDS
    if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
      echo "PASS $step ($((SECONDS - start)) s)" | tee "$log_dir/$step.result"
    else
      echo "FAIL $step ($((SECONDS - start)) s), log $log_dir/$step.log" | tee "$log_dir/$step.result"
      tail -30 "$log_dir/$step.log"
      # later steps of a lane need the earlier ones
      for later in "$@"; do
        [ -e "$log_dir/$later.result" ] || echo "FAIL $later (not run after $step)" > "$log_dir/$later.result"
      done
      return
    fi
  done
}

run_lane sources signoff-sources &
run_lane layout synth place check-floorplan check-placed equiv-placed signoff-early scan-sim scan-sim-case &
run_lane simulations search-test xreset &
wait

passed=$(cat "$log_dir"/*.result | grep -c '^PASS')
failed=$(cat "$log_dir"/*.result | grep -c '^FAIL')
cat "$log_dir"/*.result | grep '^FAIL' || true
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
