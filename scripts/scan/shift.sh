#!/bin/bash
# Scan shift simulation of a stitched netlist
# usage: shift.sh BENCH FIRST NETLIST CHAIN_REPORT CELL_MODELS WORK_DIR [SOURCE ...]
# BENCH is rmu_rail_scan_tb or rmu_top_scan_tb, and FIRST the first of its two chains in the chain report. Any
# SOURCE is compiled with the netlist, ahead of it.
set -euo pipefail

bench=$1
first=$2
netlist=$3
chains=$4
models=$5
work=$6
shift 6
here=$(dirname "$0")
mkdir -p "$work"

# Read the chain lengths that the stitching wrote
lengths=()
for chain in "$first" "$((first + 1))"; do
  length=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain {print $6}' "$chains")
  if [ -z "$length" ]; then
    echo "FAIL: $chains names no chain $chain"
    exit 1
  fi
  lengths+=("+chain$chain=$length")
done
echo "netlist $netlist, ${lengths[*]}"

# Compile the netlist with the kit's cells, read in place, and the bench
echo "compiling"
iverilog -g2012 -o "$work/shift.vvp" -s "$bench" \
  "$here/$bench.sv" "$here/scan_shift_check.sv" "$here/ICGx1_ASAP7_75t_R.sv" "$models" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v" "$@" "$netlist"

# Shift and judge
echo "simulating"
vvp -n "$work/shift.vvp" "${lengths[@]}" | tee "$work/shift.log"
grep -q '^PASS' "$work/shift.log"
