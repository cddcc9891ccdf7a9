#!/usr/bin/env bash
# ============================================================================
# handoff_cases.sh : planted faults run through the hand-off check
# ============================================================================
set -uo pipefail

handoff=$CHECK_HANDOFF
work=$CHECK_CASES
cases=tests/cases/handoff/cases.txt
rm -rf "$work"
mkdir -p "$work"

for level in pie_tile oolong_pie; do
  [ -d "$handoff/$level" ] || { echo "FAIL  no hand-off folder $handoff/$level"; exit 1; }
done

# ----------------------------------------------------------------------------
# One case
# ----------------------------------------------------------------------------
# The hand-off is linked into the case's folder, and the one file that the
# fault changes is written anew, so the built views stay as they are. A
# change that leaves the file as it was plants nothing and counts as missed.
plant() {
  local folder=$1 file=$2 change=$3
  for level in pie_tile oolong_pie; do cp -al "$handoff/$level" "$folder/$level" || return 1; done
  local target=$folder/$file
  case "$change" in
    remove)     rm "$target" ;;
    copy:*)     rm "$target" && cp "$folder/$(echo ${change#copy:})" "$target" ;;
    truncate:*) rm "$target" && head -c ${change#truncate: } "$handoff/$file" > "$target" ;;
    sed:*)      rm "$target" && sed -e "${change#sed: }" "$handoff/$file" > "$target" ;;
    *)          echo "unknown change '$change'"; return 1 ;;
  esac || return 1
  if [ -e "$target" ] && cmp -s "$target" "$handoff/$file"; then
    echo "the change leaves $file as it was"
    return 1
  fi
}

missed=0
total=0
while IFS='|' read -r name file change parts items; do
  name=$(echo $name)
  [[ -z "$name" || "$name" == \#* ]] && continue
  file=$(echo $file)
  change=$(echo "$change" | sed -E 's/^ +| +$//g')
  total=$((total + 1))
  folder=$work/$name
  mkdir -p "$folder"
  if ! plant "$folder" "$file" "$change" > "$folder/plant.log" 2>&1; then
    echo "missed  $name (not planted: $(tail -1 $folder/plant.log))"
    missed=$((missed + 1))
    continue
  fi

  check_parts=()
  check_timing=()
  for part in $parts; do
    case $part in
      timing:*) check_parts+=(timing); check_timing+=(${part#timing:}) ;;
      *)        check_parts+=($part) ;;
    esac
  done
  CHECK_HANDOFF=$folder CHECK_WORK=$folder/check CHECK_PARTS="${check_parts[*]}" CHECK_TIMING="${check_timing[*]}" \
    tests/checks/handoff_check.sh > "$folder/check.txt" 2>&1
  status=$?

  caught=1
  for item in $items; do
    grep -qE "^FAIL  ${item//./\\.} " "$folder/check.txt" || caught=0
  done
  if [ $status -ne 0 ] && [ $caught = 1 ]; then
    echo "caught  $name ($(echo $items | sed 's/ /, /g'))"
  else
    echo "missed  $name (exit $status; $(grep -c '^FAIL' $folder/check.txt) items failed, not all of $items)"
    missed=$((missed + 1))
  fi
done < "$cases"

echo "$((total - missed)) of $total planted faults caught"
[ $total -gt 0 ] && [ $missed -eq 0 ]
