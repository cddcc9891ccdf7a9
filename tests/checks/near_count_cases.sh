#!/usr/bin/env bash
# ============================================================================
# near_count_cases.sh : planted near-count faults run through the bench
# ============================================================================
# Usage, from the repository root: tests/checks/near_count_cases.sh RTL BENCH
set -uo pipefail

if [ $# != 2 ] || [ ! -d "$1" ] || [ ! -f "$2/bench.mk" ]; then
  echo "usage: $0 RTL_FOLDER BENCH_FOLDER, run from the repository root"
  exit 1
fi
rtl=$(cd "$1" && pwd)
bench=$(cd "$2" && pwd)
tests=$(pwd)/tests
cases=tests/cases/near_count
cores=${CHECK_CORES:-0-3}
limit=${NEAR_COUNT_LIMIT:-1800}
work=${CHECK_BUILD:-build/checks}/near_count_cases
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

rows=$(grep -v '^#' "$cases/cases.txt" | grep -v '^\s*$')
if [ -z "$rows" ]; then
  echo "no cases in $cases/cases.txt"
  exit 1
fi

# Scratch copy
copy_sources() {
  mkdir -p "$1"
  cp -r "$rtl" "$1/rtl"
  cp -r "$bench" "$1/tb"
  ln -s "$tests" "$1/tests"
}

# One bench run, built anew in its folder. A time-out stops the whole
# process group, simulator included.
run_bench() {
  timeout --kill-after=30 "$limit" \
    make -s -C "$1" -f tb/bench.mk "bench-$2" BENCH_CORES="$cores" > "$1/make.log" 2>&1
}

# A run that ended without its verdict line did not run
verdict_line() {
  grep -E "^BENCH (PASS$|FAIL $2: [0-9]+ failures$)" "$1/build/bench/verilator/$2.log" 2>/dev/null | tail -1
}

# Unchanged sources
# Every run that a case uses must pass here, or no case can be judged.
runs=$(echo "$rows" | awk '{print $3}' | sort -u)
copy_sources "$work/unchanged"
unchanged_fail=0
for run in $runs; do
  run_bench "$work/unchanged" "$run"
  status=$?
  line=$(verdict_line "$work/unchanged" "$run")
  printf '%-24s %-10s %s\n' unchanged "$run" "${line:-no verdict, status $status}"
  if [ "$status" != 0 ] || [ "$line" != "BENCH PASS" ]; then unchanged_fail=1; fi
done
if [ "$unchanged_fail" != 0 ]; then
  echo "the unchanged sources fail a run, so no case is judged"
  exit 1
fi

# Planted faults
# Each case edits one file of a copy of the sources. An edit that changes
# nothing plants no fault, and a run that does not build or reach its
# verdict shows nothing.
caught=0
missed=0
while read -r case file run failures; do
  folder=$work/${case%.sed}
  copy_sources "$folder"
  if ! sed -i -f "$cases/$case" "$folder/$file" || cmp -s "$rtl/${file#rtl/}" "$folder/$file"; then
    verdict="missed: $case changes nothing in $file"
  else
    run_bench "$folder" "$run"
    status=$?
    line=$(verdict_line "$folder" "$run")
    log=$folder/build/bench/verilator/$run.log
    if [ ! -x "$folder/build/bench/verilator/obj/Voolong_pie_tb" ]; then
      verdict="missed: the bench did not build (status $status)"
    elif [[ $line != "BENCH FAIL "* ]] || [ "$status" = 0 ]; then
      verdict="missed: ${line:-no verdict, status $status}"
    else
      verdict=""
      first=""
      IFS=';' read -ra expected <<< "$failures"
      for message in "${expected[@]}"; do
        message=$(echo "$message" | sed 's/^ *//; s/ *$//')
        found=$(grep -F "$message" "$log" | grep '^BENCH FAIL ' | head -1)
        if [ -z "$found" ]; then
          verdict="missed: no failure '$message'"
          break
        fi
        [ -z "$first" ] && first=${found#*ns: }
      done
      [ -z "$verdict" ] && verdict="caught: $first"
    fi
  fi
  if [[ $verdict == caught* ]]; then caught=$((caught + 1)); else missed=$((missed + 1)); fi
  printf '%-24s %-10s %s\n' "${case%.sed}" "$run" "$verdict"
done <<< "$rows"

echo "$caught caught, $missed not shown"
[ "$missed" = 0 ]
