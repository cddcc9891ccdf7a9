#!/bin/bash
# ============================================================================
# clock_arrival.sh : mean clk arrival of the top at SS, TT and FF
# ============================================================================
# One session a corner, all three at once, each on one core of CHECK_CORES
# (a list of three). Each writes one line; a missing or unread line fails.

set -u
work=$CHECK_WORK
mkdir -p $work
cores=(${CHECK_CORE_LIST:-0 1 2})
corners=(SS TT FF)

for index in 0 1 2; do
  corner=${corners[index]}
  lower=$(echo $corner | tr A-Z a-z)
  rm -f $work/arrival.$corner.rpt
  CHECK_CORNER=$corner CHECK_REPORT=$work/arrival.$corner.rpt CHECK_SPEF=$work/oolong_pie.$corner.spef CHECK_THREADS=1 \
    CHECK_TILE_LIB=$CHECK_TILE_VIEWS/pie_tile_$lower.lib CHECK_TILE_LEF=$CHECK_TILE_VIEWS/pie_tile.lef \
    taskset -c ${cores[index]} $CHECK_OPENROAD tests/checks/clock_arrival.tcl > $work/arrival.$corner.log 2>&1 &
done
wait

passed=0
failed=0
for corner in "${corners[@]}"; do
  report=$work/arrival.$corner.rpt
  if [ ! -s $report ] || [ $(wc -l < $report) != 1 ]; then
    echo "FAIL  arrival.$corner: no report line"
    grep -E "^Error|ERROR" $work/arrival.$corner.log | head -3
    failed=$((failed + 1))
    continue
  fi
  line=$(cat $report)
  echo "$line"
  case $line in
    PASS\ *) passed=$((passed + 1)) ;;
    FAIL\ *) failed=$((failed + 1)) ;;
    *) echo "FAIL  unparsed line in $report"; failed=$((failed + 1)) ;;
  esac
done
echo "$passed passed, $failed failed"
[ $failed = 0 ] && [ $passed = 3 ]
