#!/bin/bash
# ============================================================================
# ir_cases.sh : planted faults of the IR drop check
# ============================================================================
set -u

report=$1
work=$2
cases=tests/cases/ir_check/cases.txt
mkdir -p "$work"

[ -s "$report" ] || { echo "FAIL  no report $report"; exit 1; }

missed=0
total=0
while IFS='|' read -r name change line; do
  name=$(echo $name)
  change=$(echo "$change" | sed -E 's/^ +| +$//g')
  line=$(echo $line)
  [[ -z "$name" || "$name" == \#* ]] && continue
  total=$((total + 1))
  input=$work/$name.rpt
  options=()
  case "$change" in
    --limit*) cp "$report" "$input"; options=($change) ;;
    sed:*)    sed -e "${change#sed: }" "$report" > "$input" ;;
    *)        echo "FAIL  $name: unknown change '$change'"; missed=$((missed + 1)); continue ;;
  esac
  python3 tests/checks/ir_check.py "$input" "${options[@]}" > "$work/$name.txt" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL  $line\b" "$work/$name.txt"; then
    echo "caught  $name ($line)"
  else
    echo "missed  $name ($line, exit $status)"
    missed=$((missed + 1))
  fi
done < "$cases"

echo "$((total - missed)) of $total planted faults caught"
[ $total -gt 0 ] && [ $missed -eq 0 ]
