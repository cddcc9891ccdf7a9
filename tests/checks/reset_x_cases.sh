#!/usr/bin/env bash
# ============================================================================
# reset_x_cases.sh : planted RTL faults run through the reset check
# ============================================================================
set -uo pipefail

cases=tests/cases/reset_x
work=$CHECK_BUILD/reset_x_cases
rm -rf "$work"
mkdir -p "$work"

rows=$(grep -v '^#' "$cases/cases.txt" | grep -v '^\s*$')
if [ -z "$rows" ]; then
  echo "no cases in $cases/cases.txt"
  exit 1
fi

# Each case edits one file of a copy of the sources; an edit that changes
# nothing plants no fault
caught=0
missed=0
while read -r case file expected; do
  folder=$work/${case%.sed}
  mkdir -p "$folder"
  sources=""
  for source in $RESET_X_FILES; do
    mkdir -p "$folder/$(dirname "$source")"
    cp "$source" "$folder/$source"
    sources="$sources $folder/$source"
  done
  if ! sed -i -f "$cases/$case" "$folder/$file" || cmp -s "$file" "$folder/$file"; then
    verdict="missed: $case changes nothing in $file"
  else
    $RESET_X_SIM $sources > "$folder/run.log" 2>&1
    status=$?
    line=$(grep -E "^FAIL  $expected " "$folder/run.log" | head -1)
    if [ "$status" != 0 ] && [ -n "$line" ]; then
      verdict="caught: ${line#FAIL  }"
    else
      verdict="missed: no failing $expected line"
    fi
  fi
  if [[ $verdict == caught* ]]; then caught=$((caught + 1)); else missed=$((missed + 1)); fi
  printf '%-24s %s\n' "${case%.sed}" "$(echo "$verdict" | tr -s ' ')"
done <<< "$rows"

echo "$caught caught, $missed not shown"
[ "$missed" = 0 ]
