#!/usr/bin/env bash
# The project's checks short of a routed block, in lanes side by side: the
# sign-off of the sources (bench, coverage, mutants), the flow of each compact
# level and of the full-size 1.125 GHz grade through placement with the checks
# of the placed block, and the short simulations, then the outline rules across
# both outlines. Each step is a make target of one grade and outline (such as
# 1125 or 1125/full); the last line counts the steps.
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

# Both outlines of a grade share its netlist, so synthesis comes first
run_lane 1125 synth &
run_lane 1250 synth &
wait
run_lane 1125 signoff-sources &
run_lane 1125 place check-floorplan check-rails check-spares-placed check-placed equiv-placed signoff-early scan-sim \
  scan-sim-case &
run_lane 1250 place check-floorplan check-rails check-spares-placed check-placed equiv-placed signoff-early &
run_lane 1125/full place check-floorplan check-rails &
run_lane 1125 search-test xreset check-grade-limits halt-bench halt-bench-case capture-assertion-case gate-proofs \
  enable-shares-case loader-assertion-case &
wait
run_lane 1125 check-outline-rules

passed=$(cat "$log_dir"/*.result | grep -c '^PASS')
failed=$(cat "$log_dir"/*.result | grep -c '^FAIL')
cat "$log_dir"/*.result | grep '^FAIL' || true
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
