#!/bin/bash
# Idle and full-load standard-cell power
set -uo pipefail

work=${1:?usage: run.sh WORK_DIR}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
threads=${NUM_THREADS:-4}
mkdir -p "$work"

cannot_run() {
  echo "FAIL idle_power_run cannot-run 0: $*"
  exit 2
}

# Settings that a self-test case may change
# A case file (POWER_CASE) holds shell assignments of these names.
idle_test=idle
idle_from=idle_start_ns
idle_to=idle_end_ns
dut_scope=rmu_tb/dut
reports="$work"
if [ -n "${POWER_CASE:-}" ]; then
  [ -f "$POWER_CASE" ] || cannot_run "$POWER_CASE is missing"
  source <(grep -v '^#' "$POWER_CASE")
  reports="$work/case_$(basename "$POWER_CASE" .env)"
  mkdir -p "$reports"
  echo "case $POWER_CASE: idle activity from run $idle_test, design scope $dut_scope"
fi

# Check tools and inputs
for tool in yosys openroad verilator python3 sha256sum timeout; do
  command -v $tool > /dev/null || cannot_run "$tool is not installed"
done
for file in ${POWER_RAIL_DB:?} ${POWER_TOP_DB:?} ${POWER_RAIL_LIB:?} ${POWER_CELL_LIBS:?} ${POWER_SRAM_LIBS:?} \
    ${POWER_RAIL_SDC:?} ${POWER_TOP_SDC:?} ${POWER_RAIL_SPEF:-} ${POWER_TOP_SPEF:-} ${POWER_RTL:?}; do
  [ -f "$file" ] || cannot_run "$file is missing"
done
echo "partition $POWER_RAIL_DB, top $POWER_TOP_DB, corner $POWER_CORNER"

# Model the kit cells that the RTL instantiates
if [ ! -f "$work/cells.v" ]; then
  echo "cell models > $work/cells.v"
  yosys -q -p "$(for lib in $POWER_CELL_LIBS; do printf 'read_liberty -ignore_miss_func %s; ' "$lib"; done) \
    write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 || cannot_run "cell models failed, see $work/cells.log"
fi

# Build the bench on the RTL with a trace of the design
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('$root/designs/rmu_top.json'))['bench']['files']))")
sources="$(for file in $POWER_RTL $bench_files; do echo "$root/$file"; done) $here/rmu_power_capture.sv \
  $root/scripts/scan/ICGx1_ASAP7_75t_R.sv $work/cells.v"
key=$(cat $sources "$here/trace.vlt" | sha256sum | cut -d' ' -f1)
if [ ! -x "$work/obj/Vrmu_tb" ] || [ "$(cat "$work/obj/key" 2>/dev/null)" != "$key" ]; then
  echo "verilator build of the bench > $work/build.log"
  rm -rf "$work/obj" "$work"/*.saif "$work"/*.activity
  timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --trace-saif --timescale 1ns/1ps \
    --top-module rmu_tb -j "$threads" --build-jobs "$threads" -Mdir "$work/obj" "$here/trace.vlt" $sources \
    > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; cannot_run "verilator build"; }
  echo "$key" > "$work/obj/key"
fi

# Simulate each run twice, once for its window and once for its activity
# The activity of each run and window is kept, so a self-test case repeats only what it changes.
simulate() {
  local run=$1 from_figure=$2 to_figure=$3
  local tag
  tag=$(echo "$run $from_figure $to_figure $dut_scope" | sha256sum | cut -c1-12)
  local log="$work/$run-$tag.log"
  activity="$work/$run-$tag.activity"
  if [ -s "$activity" ]; then
    echo "run $run: activity kept in $activity"
    return
  fi
  echo "run $run"
  timeout 600 "$work/obj/Vrmu_tb" +test=$run > "$log.window" 2>&1 || cannot_run "run $run failed, see $log.window"
  grep -q '^BENCH PASS' "$log.window" || { grep -E '^(ERROR|BENCH)' "$log.window" | head -n 5; cannot_run "run $run fails"; }
  from_ns=$(awk -v name="$from_figure" '$1 == "FIGURE" && $2 == name {print $3}' "$log.window")
  to_ns=$(awk -v name="$to_figure" '$1 == "FIGURE" && $2 == name {print $3}' "$log.window")
  [[ "$from_ns" =~ ^[0-9]+$ && "$to_ns" =~ ^[0-9]+$ ]] || cannot_run "run $run prints no $from_figure and $to_figure"
  echo "  bench passes, window from $from_ns to $to_ns ns"
  timeout 600 "$work/obj/Vrmu_tb" +test=$run +power_file="$work/$run-$tag.saif" +power_from_ns=$from_ns \
    +power_to_ns=$to_ns > "$log" 2>&1 || cannot_run "run $run with activity failed, see $log"
  [ -s "$work/$run-$tag.saif" ] || cannot_run "run $run wrote no activity"
  python3 "$here/activity.py" "$work/$run-$tag.saif" "$dut_scope" $(( (to_ns - from_ns) * 1000 )) "$activity" \
    || cannot_run "activity of run $run"
}
simulate workload window_start_ns window_end_ns
workload_activity=$activity
simulate $idle_test $idle_from $idle_to
idle_activity=$activity

# Compute each level's power from both runs
# A result is kept for its script, activity, constraints, libraries and database, and redone when the database or
# its parasitics are newer.
for level in rail top; do
  for run in workload idle; do
    db_var=POWER_${level^^}_DB
    sdc_var=POWER_${level^^}_SDC
    spef_var=POWER_${level^^}_SPEF
    activity_var=${run}_activity
    libs="$POWER_CELL_LIBS"
    prefixes="u_rail0 u_rail1 u_rail2 u_rail3 u_rail4 u_rail5 u_rail6 u_rail7"
    if [ $level = top ]; then
      libs="$libs $POWER_SRAM_LIBS $POWER_RAIL_LIB"
      prefixes="."
    fi
    result="$reports/power_${level}_$run"
    kept="$work/power-$(cat "$here/power.tcl" "${!activity_var}" "${!sdc_var}" | sha256sum | cut -c1-12)-$(echo \
      "$level $libs ${!db_var} ${!spef_var}" | sha256sum | cut -c1-12)"
    if [ -s "$kept.txt" ] && [ "$kept.txt" -nt "${!db_var}" ] && [ -z "${!spef_var}" -o "$kept.txt" -nt "${!spef_var:-/}" ]; then
      echo "power of $level, run $run: kept in $kept.txt"
    else
      echo "openroad power of $level, run $run > $kept.log"
      POWER_LIBS="$libs" POWER_DB=${!db_var} POWER_SDC=${!sdc_var} POWER_SPEF=${!spef_var} \
        POWER_ACTIVITY=${!activity_var} POWER_PREFIXES="$prefixes" POWER_REPORT="$kept.txt" \
        timeout 3600 openroad -no_init -no_splash -threads "$threads" -exit "$here/power.tcl" > "$kept.log" 2>&1 \
        || { rm -f "$kept.txt"; tail -n 20 "$kept.log"; cannot_run "openroad power of $level, run $run"; }
    fi
    cp "$kept.txt" "$result.txt"
    cp "$kept.log" "$result.log"
    grep '^power: ' "$result.log" | grep -v -E 'loaded|parasitics|wrote' | sed 's/^/  /'
  done
done

# Sum and judge
python3 "$here/summary.py" "$reports" "$POWER_LIMIT_PCT" "$idle_activity"
