#!/usr/bin/env bash
# ============================================================================
# floorplan_cases.sh : planted faults run through the floorplan check
# ============================================================================
set -uo pipefail

cases=tests/cases/floorplan_check
work=$CHECK_BUILD/floorplan_cases
rm -rf "$work"
mkdir -p "$work"

declare -A variables=(
  [tile_floorplan]=CHECK_TILE_FLOORPLAN
  [tile_def]=CHECK_TILE_DEF
  [top_def]=CHECK_TOP_DEF
  [tile_flow]=CHECK_TILE_FLOW
  [top_flow]=CHECK_TOP_FLOW
)

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# The fault goes into a copy of one input: a DEF changed by a script, a DEF
# given whole, an absent file, or a flow folder with one file edited. A run
# that cannot plant its fault leaves no report and so catches nothing.
run_case() {
  local case=$1 input=$2 folder=$3
  local kind=${input%%/*}
  local variable=${variables[$kind]:-}
  mkdir -p "$folder"
  if [ -z "$variable" ]; then
    echo "unknown input $input" > "$folder/plant.log"
    return
  fi

  case $case in
    *.tcl)
      CASE_IN=${!variable} CASE_OUT=$folder/fault.def CASE_SCRIPT=$cases/$case CASE_LEVEL=${kind%%_*} \
        $CHECK_OPENROAD tests/checks/plant_fault.tcl > "$folder/plant.log" 2>&1 || return
      export "$variable=$folder/fault.def" ;;
    *.def)
      export "$variable=$cases/$case" ;;
    none)
      export "$variable=$folder/absent.def" ;;
    *.sed)
      cp -r "${!variable}" "$folder/flow"
      sed -i -f "$cases/$case" "$folder/flow/${input#*/}" || return
      if cmp -s "${!variable}/${input#*/}" "$folder/flow/${input#*/}"; then
        echo "$case changes nothing in ${input#*/}" > "$folder/plant.log"
        return
      fi
      export "$variable=$folder/flow" ;;
    *)
      echo "unknown case $case" > "$folder/plant.log"
      return ;;
  esac

  CHECK_REPORT=$folder/report $CHECK_OPENROAD tests/checks/floorplan_check.tcl > "$folder/check.log" 2>&1
  echo $? > "$folder/status"
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The unchanged inputs first, so that a check that fails without its fault
# is not taken as a catch
rows=$(grep -v '^#' "$cases/cases.txt" | grep -v '^\s*$')
if [ -z "$rows" ]; then
  echo "no cases in $cases/cases.txt"
  exit 1
fi

(
  mkdir -p "$work/baseline"
  CHECK_REPORT=$work/baseline/report $CHECK_OPENROAD tests/checks/floorplan_check.tcl > "$work/baseline/check.log" 2>&1
  echo $? > "$work/baseline/status"
) &

declare -A started=()
while read -r case input check; do
  key=${case%.*}-${input//\//-}
  [ -n "${started[$key]:-}" ] && continue
  started[$key]=1
  while [ "$(jobs -rp | wc -l)" -ge "$CHECK_JOBS" ]; do wait -n; done
  run_case "$case" "$input" "$work/$key" &
done <<< "$rows"
wait

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
caught=0
missed=0
while read -r case input check; do
  key=${case%.*}-${input//\//-}
  folder=$work/$key
  line=$(grep -E "^(PASS|FAIL)  $check " "$folder/report" 2>/dev/null | head -1)
  before=$(grep -E "^(PASS|FAIL)  $check " "$work/baseline/report" 2>/dev/null | head -1)
  status=$(cat "$folder/status" 2>/dev/null || echo none)
  if [ ! -s "$folder/report" ]; then
    verdict="missed: no report ($(tail -1 "$folder/plant.log" 2>/dev/null))"
  elif [[ $before != PASS* ]]; then
    verdict="unshown: $check fails without the fault too"
  elif [[ $line == FAIL* ]] && [ "$status" != 0 ]; then
    verdict="caught: ${line#FAIL  }"
  else
    verdict="missed: ${line:-no line for $check}"
  fi
  if [[ $verdict == caught* ]]; then caught=$((caught + 1)); else missed=$((missed + 1)); fi
  printf '%-30s %s\n' "${case%.*}" "$(echo "$verdict" | tr -s ' ')"
done <<< "$rows"

echo "$caught caught, $missed not shown"
[ "$missed" = 0 ]
