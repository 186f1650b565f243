#!/bin/bash
# Four-state simulation of rmu_top
set -uo pipefail

work=${1:?usage: run.sh WORK_DIR [PLUSARGS...]}
shift
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$work"

cannot_run() {
  echo "FAIL fourstate_run cannot-run 0: $*"
  exit 2
}

# Check tools and inputs
for tool in yosys iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || cannot_run "$tool is not installed"
done
for file in ${FOURSTATE_RTL:?} ${FOURSTATE_LIBS:?} ${FOURSTATE_DAMAGE:-} "$root/designs/rmu_top.json"; do
  [ -f "$file" ] || cannot_run "$file is missing"
done

# Elaborate the RTL into plain Verilog
echo "elaborating rmu_top with yosys > $work/elaborate.log"
FOURSTATE_OUTPUT="$work/rmu_top_elab.v" yosys -q -l "$work/elaborate.log" -c "$here/elaborate.tcl" > /dev/null 2>&1 \
  || { tail -n 20 "$work/elaborate.log"; cannot_run "elaboration failed"; }
if [ -n "${FOURSTATE_DAMAGE:-}" ]; then
  grep '^damage' "$work/elaborate.log" || cannot_run "the damage script reported nothing"
fi

# Model the kit cells that the RTL instantiates
echo "cell models > $work/cells.v"
yosys -q -p "$(for lib in $FOURSTATE_LIBS; do printf 'read_liberty -ignore_miss_func %s; ' "$lib"; done) \
  write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 || cannot_run "cell models failed, see $work/cells.log"

# Write the ports, clocks, resets and checks
python3 "$here/ports.py" "$work/rmu_top_elab.v" "$root/designs/rmu_top.json" "$work/rmu_top_ports.svh" \
  || cannot_run "the port list could not be read"

# Compile with the clock gate and SRAM models
echo "compiling with iverilog"
macro_models=""
for macro in ${FOURSTATE_MACROS:?}; do
  macro_models="$macro_models $root/rtl/mem/$macro.sv"
done
iverilog -g2012 -o "$work/fourstate.vvp" -I "$work" -s rmu_fourstate_tb "$here/rmu_fourstate_tb.sv" \
  "$work/rmu_top_elab.v" "$work/cells.v" "$root/scripts/scan/ICGx1_ASAP7_75t_R.sv" $macro_models \
  > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; cannot_run "iverilog failed"; }

# Simulate
echo "simulating, log in $work/fourstate.log"
timeout 1200 vvp -n "$work/fourstate.vvp" "$@" > "$work/fourstate.log" 2>&1
status=$?
grep -v '^figure' "$work/fourstate.log" | head -n 60
[ $status -eq 124 ] && cannot_run "vvp timed out after 1200 s"
[ $status -ne 0 ] && cannot_run "vvp exited with status $status"
grep -q '^watchdog' "$work/fourstate.log" && cannot_run "the run hung"

# Judge the figures
failed=0
judge() {
  local name=$1 sense=$2 limit=$3
  local figure
  figure=$(awk -v name="$name" '$1 == "figure" && $2 == name {print $3}' "$work/fourstate.log")
  if ! [[ "$figure" =~ ^[0-9]+$ ]]; then
    echo "FAIL fourstate_$name missing $limit"
    failed=1
  elif { [ "$sense" = max ] && [ "$figure" -le "$limit" ]; } || { [ "$sense" = min ] && [ "$figure" -ge "$limit" ]; }; then
    echo "PASS fourstate_$name $figure $limit"
  else
    echo "FAIL fourstate_$name $figure $limit"
    failed=1
  fi
}
judge unknown_control max 0
judge unknown_data max 0
judge checked_cycles min 1000
judge completions min 2
judge placements min 2
exit $failed
