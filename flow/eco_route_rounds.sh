#!/usr/bin/env bash
# Route rounds of an ECO: eco_route_rounds.sh IN.def NETS.txt OUT.def NAME
# Where held wires shut the router out of a new cell's pin (DRT-0073) or hem in a violation that it leaves,
# those wires are taken up, their nets join the nets to route, and the route runs again, four rounds at most.
set -euo pipefail
in_def=$1
nets=$2
out_def=$3
name=$4
work=$ECO_FLOW

sort -u "$nets" | sed '/^$/d' > "$work/${name}_nets.txt"
if [ ! -s "$work/${name}_nets.txt" ]; then
  echo "$name: no net to route"
  cp "$in_def" "$out_def"
  exit 0
fi
cp "$in_def" "$work/${name}_in.def"

for round in 1 2 3 4; do
  rm -f "$work/${name}_scratch_drc.rpt"
  if ECO_ROUTE_DEF_IN="$work/${name}_in.def" ECO_ROUTE_NETS="$work/${name}_nets.txt" \
      ECO_ROUTE_DEF_OUT="$work/${name}_scratch.def" \
      "$ROUTER_EXE" -exit -no_init -no_splash -threads "$ECO_THREADS" flow/eco_route.tcl \
      > "$work/${name}_$round.log" 2>&1; then
    break
  fi
  sed -n 's/.*DRT-007[34]\] No access point for \([^ ]*\) (.*/\1/p' "$work/${name}_$round.log" \
    | sort -u > "$work/${name}_pins_without_access.txt"
  sed -n 's/.*bbox = (\([-0-9.]*\), \([-0-9.]*\)) - (\([-0-9.]*\), \([-0-9.]*\)).*/\1 \2 \3 \4/p' \
    "$work/${name}_scratch_drc.rpt" > "$work/${name}_violations.txt" 2> /dev/null || true
  if [ "$round" = 4 ] || { [ ! -s "$work/${name}_pins_without_access.txt" ] && [ ! -s "$work/${name}_violations.txt" ]; }; then
    tail -20 "$work/${name}_$round.log"
    exit 1
  fi
  echo "$name round $round: $(wc -l < "$work/${name}_pins_without_access.txt") pins without access," \
    "$(wc -l < "$work/${name}_violations.txt") violations"
  if ! ECO_ACCESS_DEF_IN="$work/${name}_in.def" ECO_ACCESS_PINS="$work/${name}_pins_without_access.txt" \
      ECO_ACCESS_BOXES="$work/${name}_violations.txt" ECO_ACCESS_NETS="$work/${name}_nets.txt" \
      ECO_ACCESS_DEF_OUT="$work/${name}_in.def" \
      "$ROUTER_EXE" -exit -no_init -no_splash flow/eco_access.tcl > "$work/${name}_access_$round.log" 2>&1; then
    tail -20 "$work/${name}_access_$round.log"
    exit 1
  fi
  grep 'Nets taken up' "$work/${name}_access_$round.log"
done
grep -h 'detailed route violations' "$work/${name}_$round.log"
python3 scripts/splice_routes.py "$work/${name}_in.def" "$work/${name}_scratch.def" "$work/${name}_nets.txt" "$out_def"
