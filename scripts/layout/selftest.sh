#!/bin/bash
# Layout check self-test

# A case tests/cases/layout/CHECK/LEVEL_NAME.tcl damages the level's database in memory, and a case in
# tests/cases/flat_timing gives flat timing a bad input. A case is caught when a target that passed without it
# fails with it, or when the check stops where the run without it finished. CHECKS, when set, keeps only the cases
# of the checks that it names, flat_timing among them. tests/cases/layout/lib holds procedures that cases source.
set -u
work=$1
make_command=${MAKE:-make}
layout_cases=$(ls tests/cases/layout/*/*.tcl | grep -v -e /small_trunk/ -e /lib/)
flat_cases=$(ls tests/cases/flat_timing/*.tcl)
if [ -n "${CHECKS:-}" ]; then
  layout_cases=$(for case in $layout_cases; do
      [[ " $CHECKS " == *" $(basename "$(dirname "$case")") "* ]] && echo "$case"
    done)
  [[ " $CHECKS " == *" flat_timing "* ]] || flat_cases=
  echo "cases of $CHECKS: $(echo $layout_cases $flat_cases | wc -w)"
fi
failed=0

# Run one check of one level through make
run_check() {
  local level=$1 check=$2 build=$3
  shift 3
  local extra=()
  if [ "$check" = trunk_taps ] && [ -n "${SMALL_TRUNK:-}" ]; then
    extra=(CHECK_PREPARE=tests/cases/layout/small_trunk/build_taps.tcl
      TOP_CHECK_PLAN=tests/cases/layout/small_trunk/trunk_plan.tcl)
  fi
  mkdir -p "$build"
  $make_command --no-print-directory -s "$level-layout-checks" CHECK_BUILD="$build" \
    "${level^^}_CHECKS=$check" "${extra[@]}" "$@" > "$build/make.out" 2>&1
}

# Run flat timing in the functional mode at SS
run_flat() {
  local build=$1
  shift
  mkdir -p "$build"
  $make_command --no-print-directory -s flat-timing CHECK_BUILD="$build" FLAT_MODES=func FLAT_CORNERS=SS "$@" \
    > "$build/make.out" 2>&1
}

# Judge one case from its log and the log without it
judge() {
  local status=$1 log=$2 base_log=$3
  if [ "$status" -eq 0 ]; then
    echo "  not caught: the check passed"
    failed=$((failed + 1))
  elif grep -q '^\(damage\|case\) failed' "$log"; then
    echo "  not caught: $(grep -m 1 '^\(damage\|case\) failed' "$log")"
    failed=$((failed + 1))
  else
    local newly
    newly=$(grep '^FAIL ' "$log" | while read -r _ target _; do
        grep -q "^PASS $target " "$base_log" && grep "^FAIL $target " "$log"
      done)
    if [ -n "$newly" ]; then
      echo "$newly" | head -n 3 | sed 's/^/  caught: /'
    elif grep -q '^judged ' "$base_log" && ! grep -q '^judged ' "$log"; then
      echo "  caught: the check stopped, $(grep -m 1 '^Error' "$log")"
    else
      echo "  not caught: every failing target failed without the case too"
      failed=$((failed + 1))
    fi
  fi
}

# Run each layout check once without damage
# The top's clock and gate checks read the partition's latencies and gate advance that the undamaged partition runs
# record.
baseline=$work/baseline
record=$baseline/rail/partition_clocks.tcl
gate_record=$baseline/rail/partition_gates.tcl
for pair in $(for case in $layout_cases; do
    name=$(basename "$case" .tcl)
    echo "${name%%_*}:$(basename "$(dirname "$case")")"
  done | sort -u); do
  level=${pair%%:*}
  check=${pair#*:}
  run_check "$level" "$check" "$baseline/$level-$check" RAIL_CHECK_CLOCKS="$record" RAIL_CHECK_GATES="$gate_record"
  log=$baseline/$level-$check/$level/$check.log
  echo "baseline $level $check: $(grep -c '^PASS ' "$log") passed, $(grep -c '^FAIL ' "$log") failed"
done

# Run each layout case
for case in $layout_cases; do
  check=$(basename "$(dirname "$case")")
  name=$(basename "$case" .tcl)
  level=${name%%_*}
  build=$work/$check-$name
  own_record=$record
  own_gate_record=$gate_record
  if [ "$level" = rail ]; then
    own_record=$build/partition_clocks.tcl
    own_gate_record=$build/partition_gates.tcl
  fi
  echo "case $check/$name"
  run_check "$level" "$check" "$build" CHECK_DAMAGE="$case" RAIL_CHECK_CLOCKS="$own_record" \
    RAIL_CHECK_GATES="$own_gate_record"
  judge $? "$build/$level/$check.log" "$baseline/$level-$check/$level/$check.log"
done

# Run flat timing without and with each bad input
if [ -n "$flat_cases" ]; then
  run_flat "$work/flat-baseline"
  base_log=$work/flat-baseline/flat/func_SS.log
  echo "baseline flat timing: $(grep -c '^PASS ' "$base_log") passed, $(grep -c '^FAIL ' "$base_log") failed"
  for case in $flat_cases; do
    name=$(basename "$case" .tcl)
    echo "case flat_timing/$name"
    run_flat "$work/flat-$name" FLAT_CASE="$case"
    judge $? "$work/flat-$name/flat/func_SS.log" "$base_log"
  done
fi

total=$(echo $layout_cases $flat_cases | wc -w)
if [ "$total" -eq 0 ]; then
  echo "self-test: no case among the checks ${CHECKS:-}"
  exit 1
fi
echo "self-test: $((total - failed)) of $total cases caught"
test $failed -eq 0
