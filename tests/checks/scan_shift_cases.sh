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

# The case "none" hands the simulation a netlist that does not exist
caught=0
missed=0
while read -r case expected; do
  folder=$work/${case%.tcl}
  netlist=$folder/pie_tile.v
  mkdir -p "$folder"
  verdict=""
  if [ "$case" != none ]; then
    CASE_IN=$CHECK_TILE_DEF CASE_OUT=$folder/fault.def CASE_SCRIPT=$cases/$case CASE_LEVEL=tile \
      $CHECK_OPENROAD tests/checks/plant_fault.tcl > "$folder/plant.log" 2>&1 \
      && CHECK_DEF=$folder/fault.def CHECK_NETLIST=$netlist \
      $CHECK_OPENROAD tests/checks/shift_netlist.tcl > "$folder/netlist.log" 2>&1 \
      || verdict="missed: fault not planted"
  fi
  if [ -z "$verdict" ]; then
    python3 tests/checks/scan_shift.py --netlist "$netlist" --work "$folder" --jobs "$CHECK_JOBS" \
      > "$folder/report" 2>&1
    status=$?
    line=$(grep -E "^FAIL  $expected" "$folder/report" | head -1)
    if [ "$status" != 0 ] && [ -n "$line" ]; then
      verdict="caught: ${line#FAIL  }"
    else
      verdict="missed: no failing $expected line"
    fi
  fi
  if [[ $verdict == caught* ]]; then caught=$((caught + 1)); else missed=$((missed + 1)); fi
  printf '%-24s %s\n' "${case%.tcl}" "$(echo "$verdict" | tr -s ' ')"
done <<< "$rows"

echo "$caught caught, $missed not shown"
[ "$missed" = 0 ]
