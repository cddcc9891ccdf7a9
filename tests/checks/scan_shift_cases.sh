#!/usr/bin/env bash
# ============================================================================
# scan_shift_cases.sh : planted scan faults run through the shift simulation
# ============================================================================
set -uo pipefail

cases=tests/cases/scan_shift
work=$CHECK_BUILD/scan_shift_cases
rm -rf "$work"
mkdir -p "$work"

rows=$(grep -v '^#' "$cases/cases.txt" | grep -v '^\s*$')
if [ -z "$rows" ]; then
  echo "no cases in $cases/cases.txt"
  exit 1
fi

# ----------------------------------------------------------------------------
# Netlists of the unchanged levels
# ----------------------------------------------------------------------------
# The unchanged tile is shifted once here. The top cases and the unchanged
# top take its chain lengths and do not shift it again.
netlist() {
  local def=$1 out=$2 log=$3 lef=${4:-}
  if [ -n "$lef" ]; then
    CHECK_TILE_LEF=$lef CHECK_DEF=$def CHECK_NETLIST=$out $CHECK_OPENROAD tests/checks/shift_netlist.tcl > "$log" 2>&1
  else
    env -u CHECK_TILE_LEF CHECK_DEF=$def CHECK_NETLIST=$out $CHECK_OPENROAD tests/checks/shift_netlist.tcl > "$log" 2>&1
  fi
}

netlist "$SHIFT_TILE_DEF" "$work/pie_tile.v" "$work/netlist_tile.log" &
netlist "$SHIFT_TOP_DEF" "$work/oolong_pie.v" "$work/netlist_top.log" "$CHECK_TILE_LEF" &
wait
mkdir -p "$work/baseline"
python3 tests/checks/scan_shift.py --tile "$work/pie_tile.v" --work "$work/baseline" --jobs "$CHECK_JOBS" \
  > "$work/baseline/tile.report" 2>&1
lengths=$work/baseline/tile/lengths.txt

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# A tile fault runs the tile alone. A top fault runs the top with the
# unchanged tile. The case "none" hands the run a netlist that does not exist.
run_case() {
  local case=$1 level=$2 folder=$3
  local netlist=$folder/absent.v
  mkdir -p "$folder"
  if [ "$case" != none ]; then
    local def=$SHIFT_TILE_DEF lef=""
    if [ "$level" = top ]; then def=$SHIFT_TOP_DEF; lef=$CHECK_TILE_LEF; fi
    netlist=$folder/fault.v
    CASE_IN=$def CASE_OUT=$folder/fault.def CASE_SCRIPT=$cases/$case CASE_LEVEL=$level \
      $CHECK_OPENROAD tests/checks/plant_fault.tcl > "$folder/plant.log" 2>&1 || return
    netlist "$folder/fault.def" "$netlist" "$folder/netlist.log" "$lef" || return
  fi
  if [ "$level" = top ]; then
    python3 tests/checks/scan_shift.py --tile "$work/pie_tile.v" --tile-lengths "$lengths" --top "$netlist" \
      --work "$folder" --jobs "$CHECK_JOBS" > "$folder/report" 2>&1
  else
    python3 tests/checks/scan_shift.py --tile "$netlist" --work "$folder" --jobs "$CHECK_JOBS" \
      > "$folder/report" 2>&1
  fi
  echo $? > "$folder/status"
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Two runs at a time, the unchanged levels first, so that a line that fails
# without its fault is not taken as a catch
(
  python3 tests/checks/scan_shift.py --tile "$work/pie_tile.v" --tile-lengths "$lengths" --top "$work/oolong_pie.v" \
    --work "$work/baseline" --jobs "$CHECK_JOBS" > "$work/baseline/top.report" 2>&1
  echo $? > "$work/baseline/status"
) &

while read -r case level check; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do wait -n; done
  run_case "$case" "$level" "$work/$level-${case%.tcl}" &
done <<< "$rows"
wait

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
caught=0
missed=0
cat "$work/baseline/tile.report" "$work/baseline/top.report" 2>/dev/null | grep -E '^(PASS|FAIL)  ' > "$work/baseline/report"
printf '%-30s %s\n' "unchanged" "$(grep -c '^PASS' "$work/baseline/report") passed, $(grep -c '^FAIL' "$work/baseline/report") failed"
while read -r case level check; do
  folder=$work/$level-${case%.tcl}
  pattern="^(PASS|FAIL)  $check[. ]"
  line=$(grep -E "^FAIL  $check[. ]" "$folder/report" 2>/dev/null | head -1)
  [ -z "$line" ] && line=$(grep -E "$pattern" "$folder/report" 2>/dev/null | head -1)
  before=$(grep -E "^FAIL  $check[. ]" "$work/baseline/report" 2>/dev/null | head -1)
  [ -z "$before" ] && before=$(grep -E "$pattern" "$work/baseline/report" 2>/dev/null | head -1)
  status=$(cat "$folder/status" 2>/dev/null || echo none)
  if [ ! -s "$folder/report" ]; then
    verdict="missed: fault not planted ($(tail -1 "$folder/plant.log" 2>/dev/null))"
  elif [[ $before != PASS* ]]; then
    verdict="unshown: $check fails without the fault too"
  elif [[ $line == FAIL* ]] && [ "$status" != 0 ]; then
    verdict="caught: ${line#FAIL  }"
  else
    verdict="missed: ${line:-no line for $check}"
  fi
  if [[ $verdict == caught* ]]; then caught=$((caught + 1)); else missed=$((missed + 1)); fi
  printf '%-30s %s\n' "$level ${case%.tcl}" "$(echo "$verdict" | tr -s ' ')"
done <<< "$rows"

echo "$caught caught, $missed not shown"
[ "$missed" = 0 ]
