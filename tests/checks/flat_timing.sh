#!/bin/bash
# ============================================================================
# flat_timing.sh : flat timing sessions of one check and their tally
# ============================================================================
# Each session times one corner and one mode. Two run at a time, each on
# two of the check's cores. CHECK_SESSIONS lists CORNER:MODE pairs.

set -u
flat=$CHECK_FLAT
cores=(${CHECK_CORE_PAIRS:-0-1 2-3})
reports=()

run_session() {
  local corner=$1 mode=$2 cores=$3
  CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_REPORT=$flat/timing.$mode.$corner.rpt \
    taskset -c $cores $CHECK_LAYOUT tests/checks/flat_timing.tcl > $flat/timing.$mode.$corner.log 2>&1 \
    || { echo "FAIL  session $mode.$corner stopped:"; grep -E "^Error|ERROR" $flat/timing.$mode.$corner.log | head -3; }
}

# Sessions in pairs
sessions=($CHECK_SESSIONS)
for ((at = 0; at < ${#sessions[@]}; at += 2)); do
  for ((slot = 0; slot < 2 && at + slot < ${#sessions[@]}; slot++)); do
    IFS=: read corner mode <<< "${sessions[at + slot]}"
    rm -f $flat/timing.$mode.$corner.rpt ${CHECK_CLOCK_REPORT:-}
    reports+=($flat/timing.$mode.$corner.rpt)
    run_session $corner $mode ${cores[slot]} &
  done
  wait
done

# Tally: three lines from each report, or the check fails. With a clock
# report, that alone is tallied.
[ -n "${CHECK_CLOCK_REPORT:-}" ] && reports=($CHECK_CLOCK_REPORT)
passed=0
failed=0
for report in "${reports[@]}"; do
  if [ ! -s $report ] || [ $(wc -l < $report) != 3 ]; then
    echo "FAIL  no report or not three lines in $report"
    failed=$((failed + 1))
    continue
  fi
  while read -r line; do
    echo "$line"
    case $line in
      PASS\ *) passed=$((passed + 1)) ;;
      FAIL\ *) failed=$((failed + 1)) ;;
      *) echo "FAIL  unparsed line in $report"; failed=$((failed + 1)) ;;
    esac
  done < $report
done
echo "$passed passed, $failed failed"
[ $failed = 0 ] && [ $passed -gt 0 ]
