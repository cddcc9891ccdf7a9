#!/usr/bin/env bash
# ============================================================================
# handoff_check.sh : hand-off views of both levels read back
# ============================================================================
set -uo pipefail

handoff=$CHECK_HANDOFF
work=$CHECK_WORK
parts=${CHECK_PARTS:-files link timing pins}
timing=${CHECK_TIMING:-}
levels=(pie_tile oolong_pie)
corners=(SS TT FF)
modes=(func shift)
jobs=${CHECK_JOBS:-4}
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0
result() {
  local state=$1 item=$2
  shift 2
  printf '%-4s  %-30s %s\n' "$state" "$item" "$*"
  if [ "$state" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

wants() { [[ " $parts " == *" $1 "* ]]; }

# Level, mode and corner of a timing pair, all by default
timed() { [ -z "$timing" ] || [[ " $timing " == *" $1 "* ]]; }

lower() { echo "$1" | tr A-Z a-z; }

# Sessions of the layout tool, at most CHECK_JOBS at a time on one thread
# each: a script, its log and its settings. A session that stops leaves its
# report unwritten, which its item then fails.
session() {
  local script=$1 log=$2
  shift 2
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  env "$@" CHECK_HANDOFF=$handoff CHECK_THREADS=1 $CHECK_LAYOUT $script > "$log" 2>&1 &
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
expected() {
  local level=$1
  echo $level.gds $level.lef $level.v
  for corner in ss tt ff; do
    echo ${level}_$corner.lib ${level}_$corner.spef
    for mode in "${modes[@]}"; do echo ${level}_${mode}_$corner.sdc; done
  done
  [ $level = pie_tile ] && echo pie_tile_pins.csv
}

if wants files; then
  for level in "${levels[@]}"; do
    missing=()
    count=0
    for file in $(expected $level); do
      count=$((count + 1))
      [ -s "$handoff/$level/$file" ] || missing+=($file)
    done
    if [ ${#missing[@]} = 0 ]; then
      result PASS files.$level "$count files"
    else
      result FAIL files.$level "${#missing[@]} of $count missing: ${missing[*]:0:6}"
    fi

    # A hand-off SDC reads nothing else and counts from no register
    faults=$(grep -HnE '^\s*(source|read_sdc|include)\b|/opt/|-reference_pin|at_mean_arrival|mean_clock_arrival' \
               "$handoff/$level/"${level}_*.sdc 2>/dev/null | head -3)
    sdcs=$(ls "$handoff/$level/"${level}_*_??.sdc 2>/dev/null | wc -l)
    if [ -z "$faults" ] && [ "$sdcs" = 6 ]; then
      result PASS sdc.standalone.$level "$sdcs files source nothing and hold plain delays"
    else
      result FAIL sdc.standalone.$level "$sdcs files; ${faults:-}"
    fi

    # Each corner's Liberty is that corner's, by its name and supply
    for corner in "${corners[@]}"; do
      lib=$handoff/$level/${level}_$(lower $corner).lib
      kit=$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
      name=$(sed -n 's/^library (\(.*\)) {$/\1/p' "$lib" 2>/dev/null)
      volts=$(sed -n 's/^ *nom_voltage : \([0-9.]*\) *;$/\1/p' "$lib" 2>/dev/null)
      kit_volts=$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\) *;$/\1/p' "$kit" 2>/dev/null | head -1)
      if [ "$name" = ${level}_$(lower $corner) ] && [ -n "$volts" ] && [ -n "$kit_volts" ] \
         && awk -v a="$volts" -v b="$kit_volts" 'BEGIN { exit !(a + 0 == b + 0) }'; then
        result PASS lib.$level.$corner "library $name at $volts V"
      else
        result FAIL lib.$level.$corner "library '${name}' at '${volts}' V, the kit's $corner at '${kit_volts}' V"
      fi
    done
  done
fi

# ----------------------------------------------------------------------------
# Link: netlist, abstract and timing view of each level at each corner
# ----------------------------------------------------------------------------
if wants link || wants pins; then
  for level in "${levels[@]}"; do
    for corner in "${corners[@]}"; do
      extra=()
      [ $level = oolong_pie ] && [ $corner = SS ] && extra=(CHECK_CONNECTIONS=$work/tile_pins.txt)
      session tests/checks/handoff_link.tcl $work/link.$level.$corner.log CHECK_LEVEL=$level \
        CHECK_CORNER=$corner CHECK_REPORT=$work/link.$level.$corner.rpt "${extra[@]}"
    done
  done
fi

# ----------------------------------------------------------------------------
# Timing: the mode's own SDC and each hand-off SDC on the hand-off netlist
# ----------------------------------------------------------------------------
if wants timing; then
  for level in "${levels[@]}"; do
    for mode in "${modes[@]}"; do
      for corner in "${corners[@]}"; do
        stem=$level.$mode.$corner
        timed $stem || continue
        session tests/checks/handoff_timing.tcl $work/own.$stem.log CHECK_LEVEL=$level CHECK_CORNER=$corner \
          CHECK_OWN=1 CHECK_SDC=constraints/$level.$mode.sdc CHECK_REPORT=$work/own.$stem.rpt
        session tests/checks/handoff_timing.tcl $work/handoff.$stem.log CHECK_LEVEL=$level CHECK_CORNER=$corner \
          CHECK_OWN=0 CHECK_SDC=$handoff/$level/${level}_${mode}_$(lower $corner).sdc \
          CHECK_REPORT=$work/handoff.$stem.rpt
      done
    done
  done
fi
wait

stopped() {
  grep -m1 -E '^Error|ERROR' "$1" 2>/dev/null || echo "no report"
}

if wants link; then
  for level in "${levels[@]}"; do
    for corner in "${corners[@]}"; do
      report=$work/link.$level.$corner.rpt
      if [ ! -s "$report" ]; then
        result FAIL link.$level.$corner "session stopped: $(stopped $work/link.$level.$corner.log)"
        continue
      fi
      ports=$(awk '$1 == "ports" {print $2}' "$report")
      tiles=$(awk '$1 == "block" && $2 == "pie_tile" {print $3}' "$report")
      lef=$(awk '$1 == "lef" {print $2 " " $3}' "$report")
      lib=$(awk '$1 == "liberty" {print $2 " " $3}' "$report")
      unknown=$(grep -vcE '^(ports [0-9]+|block \S+ [0-9]+|(lef|liberty) [0-9]+ [0-9]+ ?.*|edges [0-9]+ ?.*|top_layer \S+|supply \S+ .+|blocked ?.*)$' "$report")
      want_tiles=$([ $level = oolong_pie ] && echo 8 || echo "")
      if [ -n "$ports" ] && [ "$lef" = "$ports 0" ] && [ "$lib" = "$ports 0" ] && [ "$tiles" = "$want_tiles" ] \
         && [ "$unknown" = 0 ]; then
        result PASS link.$level.$corner "$ports ports in netlist, LEF and Liberty${tiles:+, $tiles tiles}"
      else
        result FAIL link.$level.$corner "$(grep -E '^(lef|liberty) [0-9]+ [1-9]' "$report" | head -2 | tr '\n' ' ')ports '$ports', tiles '$tiles', $unknown unparsed lines"
      fi
    done
  done
fi

# The abstract: signal pins on the outline and no higher than the level's
# top routing layer, both supply pins, and every layer up to that one
# blocked and none above it
if wants link; then
  for level in "${levels[@]}"; do
    report=$work/link.$level.SS.rpt
    if [ ! -s "$report" ]; then
      result FAIL lef.$level "no report of the SS session"
      continue
    fi
    limit=$([ $level = pie_tile ] && echo 5 || echo 7)
    layers=$(seq -f 'M%g' 1 $limit | tr '\n' ' ')
    edges=$(awk '$1 == "edges" {print $2}' "$report")
    top=$(awk '$1 == "top_layer" {print $2}' "$report")
    blocked=$(awk '$1 == "blocked" {$1 = ""; print}' "$report" | tr ' ' '\n' | grep . | sort -V | tr '\n' ' ')
    supply=$(awk '$1 == "supply" {line = $2 ":" $3; for (i = 4; i <= NF; i++) line = line "," $i; print line}' "$report" \
             | tr '\n' ' ')
    if [ "$edges" = 0 ] && [ -n "$top" ] && [ "${top#M}" -le $limit ] 2>/dev/null && [ "$blocked" = "$layers" ] \
       && [[ "$supply" == *VDD:* ]] && [[ "$supply" == *VSS:* ]]; then
      result PASS lef.$level "pins on the outline up to $top, supply ${supply% }, blocked M1-M$limit"
    else
      result FAIL lef.$level "${edges:-?} pins off the outline, top pin layer ${top:-?} of M$limit, supply '${supply% }', blocked '${blocked% }'"
    fi
  done
fi

# Worst setup and hold within 1 ps of the own SDC's, and every port's too
if wants timing; then
  for level in "${levels[@]}"; do
    for mode in "${modes[@]}"; do
      for corner in "${corners[@]}"; do
        stem=$level.$mode.$corner
        timed $stem || continue
        own=$work/own.$stem.rpt
        hand=$work/handoff.$stem.rpt
        if [ ! -s "$own" ] || [ ! -s "$hand" ]; then
          [ -s "$own" ] || result FAIL timing.$stem "own SDC session stopped: $(stopped $work/own.$stem.log)"
          [ -s "$hand" ] || result FAIL timing.$stem "hand-off SDC session stopped: $(stopped $work/handoff.$stem.log)"
          continue
        fi
        warnings=$(awk '$1 == "warnings" {print $2}' "$hand")
        if [ "$warnings" = 0 ]; then
          result PASS sdc.reads.$stem "no warning"
        else
          result FAIL sdc.reads.$stem "${warnings:-no count of} warnings: $(sed -n 's/^warning //p' "$hand" | head -1)"
        fi
        for check in setup hold; do
          line=$(awk -v check=$check '
            FNR == 1 { file++ }
            $1 == check { value[file] = $2 }
            END {
              if (!(1 in value) || !(2 in value) || value[1] !~ /^-?[0-9.]+$/ || value[2] !~ /^-?[0-9.]+$/) { print "FAIL no figure"; exit }
              gap = value[2] - value[1]; if (gap < 0) gap = -gap
              printf "%s own %.1f ps, hand-off %.1f ps\n", (gap <= 1.0 ? "PASS" : "FAIL"), value[1], value[2]
            }' "$own" "$hand")
          result ${line%% *} $check.$stem "${line#* }"
        done
        line=$(awk '
          FNR == 1 { file++ }
          $1 ~ /^(warnings|warning|setup|hold)$/ { next }
          $1 !~ /^port\.(max|min)$/ || NF != 3 { bad++; next }
          file == 1 { own[$1 " " $2] = $3 }
          file == 2 { hand[$1 " " $2] = $3 }
          END {
            for (key in own) {
              count++
              if (!(key in hand)) { missing++; continue }
              if ((own[key] == "none") != (hand[key] == "none")) { differ++; first = first ? first : key; continue }
              if (own[key] == "none") continue
              gap = hand[key] - own[key]; if (gap < 0) gap = -gap
              if (gap > worst) worst = gap
              if (gap > 1.0) { differ++; first = first ? first : key }
            }
            for (key in hand) if (!(key in own)) missing++
            state = (bad || missing || differ || !count) ? "FAIL" : "PASS"
            printf "%s %d port sides, largest gap %.4f ps, %d differ%s, %d missing, %d unparsed\n", \
              state, count, worst, differ, first ? " (" first ")" : "", missing, bad
          }' "$own" "$hand")
        result ${line%% *} ports.$stem "${line#* }"
      done
    done
  done
fi

# ----------------------------------------------------------------------------
# Pin order against the tile's abstract and layout and the top's tiles
# ----------------------------------------------------------------------------
if wants pins; then
  if [ ! -s $work/tile_pins.txt ]; then
    result FAIL pins "no tile pins from the top's netlist: $(stopped $work/link.oolong_pie.SS.log)"
  else
    $PYTHON_EXE tests/checks/handoff_pins.py --pins $handoff/pie_tile/pie_tile_pins.csv \
      --lef $handoff/pie_tile/pie_tile.lef --tile-gds $handoff/pie_tile/pie_tile.gds \
      --top-gds $handoff/oolong_pie/oolong_pie.gds --connections $work/tile_pins.txt \
      --lyt $PLATFORM_DIR/KLayout/asap7.lyt > $work/pins.rpt 2>&1
    status=$?
    while read -r state item detail; do
      case $state in
        PASS|FAIL) result $state "$item" "$detail" ;;
        *) result FAIL pins "unparsed line: $state $item $detail" ;;
      esac
    done < $work/pins.rpt
    [ $status = 0 ] || grep -q '^FAIL' $work/pins.rpt || result FAIL pins "exit $status without a failed item"
  fi
fi

echo "$passed passed, $failed failed"
[ $failed = 0 ] && [ $passed -gt 0 ]
