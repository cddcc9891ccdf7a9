#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration steps and their summary
# ============================================================================
set -uo pipefail

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------
# Each step logs to its own file and leaves a status file. A step that can't
# start, crashes or times out counts as failed.
step() {
  local name=$1 minutes=$2
  shift 2
  local start=$SECONDS
  timeout --kill-after=60 $((minutes * 60)) bash -c "$*" > "$out/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$out/$name.status"
  if [ $status = 0 ]; then
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    echo "FAIL  $name  (exit $status, $((SECONDS - start)) s, log $out/$name.log)"
    tail -15 "$out/$name.log" | sed 's/^/      /'
  fi
}

signoff_step() {
  local name=$1 minutes=$2 config=$3 what=$4
  step "$name" "$minutes" "signoff run $config $what --out build/signoff/$name"
}

# ----------------------------------------------------------------------------
# Function: model, bench, coverage and mutants at both levels
# ----------------------------------------------------------------------------
function_top() {
  step model 10 "python3 -m pytest -q -p no:cacheprovider model"
  signoff_step ci_top 90 signoff/oolong_pie.toml "--only lock,design,bench,coverage,mutants -j 5"
}

function_tile() {
  signoff_step ci_tile 90 signoff/pie_tile.toml "--only lock,design,bench,coverage,mutants -j 5"
}

# ----------------------------------------------------------------------------
# Layout: tile and top through placement, equivalence, early sign-off, checks
# ----------------------------------------------------------------------------
# The top's flow and its synthesis read the placed tile's views, so both
# are made ahead of the three tracks, and no two makes write the views'
# stamp at once.
layout_tile() {
  step flow_checks 10 "make test-flow-checks THREADS=4"
  step equiv_tile 30 "make equiv-tile THREADS=4"
  signoff_step early_tile 30 signoff/pie_tile.toml "--early build/pie_tile/place.def"
}

layout_top() {
  step flow_top 40 "make ci-flow-top"
  signoff_step early_top 30 signoff/oolong_pie.toml "--early build/oolong_pie/place.def"
  step floorplan_check 10 "make check-floorplan FLOORPLAN_TOP_DEF=build/oolong_pie/place.def"
  step floorplan_check_faults 20 "make test-check-floorplan FLOORPLAN_TOP_DEF=build/oolong_pie/place.def"
}

layout_resets() {
  step reset_check 10 "make check-reset-x test-check-reset-x"
}

layout() {
  step flow_tile 40 "make ci-flow-tile THREADS=4"
  step views_top 20 "make views-top"
  step synth_top 10 "make synth-top"
  layout_tile > "$out/layout_tile.out" &
  layout_top > "$out/layout_top.out" &
  layout_resets > "$out/layout_resets.out" &
  wait
  cat "$out/layout_tile.out" "$out/layout_top.out" "$out/layout_resets.out"
}

function_top > "$out/function_top.out" &
function_tile > "$out/function_tile.out" &
layout > "$out/layout.out" &
wait

cat "$out/function_top.out" "$out/function_tile.out" "$out/layout.out"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
passed=0
failed=0
for file in "$out"/*.status; do
  read -r status seconds < "$file"
  if [ "$status" = 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
