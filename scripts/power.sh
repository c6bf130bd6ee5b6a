#!/usr/bin/env bash
# ============================================================================
# power.sh: idle and quarter-load power ratios from bench activity
# ============================================================================

set -u

bench=${FLAT_BENCH:?}
out_dir=${FLAT_OUT_DIR:-build/flat/power}
threads=${FLAT_THREADS:-3}
period_ns=8.333
idle_limit_pct=15
quarter_limit_pct=40
least_annotated_pct=95
export FLAT_KIT=${FLAT_KIT:-build/flow/kit}
export FLAT_CLOCK_TREE=${FLAT_CLOCK_TREE:-1}

fail() {
  echo "FAIL: $*"
  echo "POWER RATIOS FAIL"
  exit 1
}

figure() {
  awk -v key="$2" '$1 == "FIGURE" && $2 == key {print $3}' "$1" | tail -n 1
}

summary() {
  awk -v key="$2" '$1 == key {print $2}' "$1"
}

number() {
  [[ $1 =~ ^-?[0-9]+(\.[0-9]+)?$ ]]
}

[ -x "$bench" ] || fail "$bench is missing"
mkdir -p "$out_dir"
declare -A total cell sram annotated

# Each run's window is the one its bench prints: the sustained frame before
# its drain, the quarter-rate frame before its drain, and the polled idle.
for run in idle quarter workload; do
  case $run in
    idle)     window=idle ;;
    quarter)  window=quarter ;;
    workload) window=full ;;
  esac

  # First pass finds the window, the second records it
  start=$(date +%s)
  "$bench" +test=$run +period_ns=$period_ns > "$out_dir/$run.log" 2>&1
  [ "$(grep -E '^BENCH (PASS|FAIL)' "$out_dir/$run.log" | tail -n 1)" = "BENCH PASS" ] \
    || fail "$run does not pass, see $out_dir/$run.log"
  from=$(figure "$out_dir/$run.log" ${window}_start_ns)
  to=$(figure "$out_dir/$run.log" ${window}_end_ns)
  number "$from" && number "$to" || fail "$run printed no ${window}_start_ns and ${window}_end_ns"

  rm -f "$out_dir/$run.saif"
  "$bench" +test=$run +period_ns=$period_ns +dump_file="$out_dir/$run.saif" \
    +dump_from_ns="$from" +dump_to_ns="$to" > "$out_dir/${run}_dump.log" 2>&1
  [ "$(grep -E '^BENCH (PASS|FAIL)' "$out_dir/${run}_dump.log" | tail -n 1)" = "BENCH PASS" ] \
    || fail "$run does not pass while recording, see $out_dir/${run}_dump.log"
  grep -q "^POWER window" "$out_dir/${run}_dump.log" || fail "$run wrote no SAIF"
  scripts/power_saif.py "$out_dir/$run.saif" "$out_dir/$run.activity" "$from" > /dev/null \
    || fail "activity of $run not converted"
  simulated=$(( $(date +%s) - start ))

  # Power at the typical corner
  rm -f "$out_dir/$run.summary"
  FLAT_ACTIVITY=$out_dir/$run.activity FLAT_OUT=$out_dir/$run \
    timeout 3600 sta -threads "$threads" -no_init -exit scripts/power.tcl > "$out_dir/${run}_power.log" 2>&1 \
    || { grep -m 3 "ERROR" "$out_dir/${run}_power.log"; fail "power of $run, see $out_dir/${run}_power.log"; }
  total[$run]=$(summary "$out_dir/$run.summary" total_mw)
  cell[$run]=$(summary "$out_dir/$run.summary" cell_mw)
  sram[$run]=$(summary "$out_dir/$run.summary" sram_mw)
  annotated[$run]=$(summary "$out_dir/$run.summary" annotated_pct)
  for value in "${total[$run]}" "${cell[$run]}" "${sram[$run]}" "${annotated[$run]}"; do
    number "$value" || fail "$out_dir/$run.summary not read"
  done
  printf "%-9s window %10.3f to %10.3f ns  total %9.4f mW  cells %9.4f mW  SRAM %9.4f mW  pins %5.1f%%  (%d s)\n" \
    $run "$from" "$to" "${total[$run]}" "${cell[$run]}" "${sram[$run]}" "${annotated[$run]}" $simulated
done

# ----------------------------------------------------------------------------
# Ratios
# ----------------------------------------------------------------------------

# Idle is held to the cells of full load, the stricter of the two readings
# of a standard-cell share.
idle_pct=$(awk -v a="${cell[idle]}" -v b="${cell[workload]}" 'BEGIN {printf "%.2f", 100 * a / b}')
quarter_pct=$(awk -v a="${total[quarter]}" -v b="${total[workload]}" 'BEGIN {printf "%.2f", 100 * a / b}')
status=0
verdict() {
  if awk -v value="$2" -v limit="$3" 'BEGIN {exit !(value <= limit)}'; then
    echo "$1 $2% (limit $3%) met"
  else
    echo "$1 $2% (limit $3%) missed"
    status=1
  fi
}
verdict "idle cells / full-load cells:       " "$idle_pct" $idle_limit_pct
verdict "quarter cells+SRAM / full-load total:" "$quarter_pct" $quarter_limit_pct

# The activity comes from the RTL bench, matched to the netlists by net
# name, and only those pins carry it. The timer propagates the rest, so the
# ratios stay an estimate until gate-level activity covers the netlists.
for run in idle quarter workload; do
  if awk -v value="${annotated[$run]}" -v least=$least_annotated_pct 'BEGIN {exit !(value < least)}'; then
    echo "$run: ${annotated[$run]}% of pins carry bench activity, a pass needs $least_annotated_pct%"
    status=1
  fi
done

[ $status -eq 0 ] && echo "POWER RATIOS PASS" || echo "POWER RATIOS FAIL"
exit $status
