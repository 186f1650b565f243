#!/bin/bash
# Scan shift simulation of a stitched rail netlist
# usage: shift.sh NETLIST CHAIN_REPORT CELL_MODELS WORK_DIR
set -euo pipefail

netlist=$1
chains=$2
models=$3
work=$4
here=$(dirname "$0")
mkdir -p "$work"

# Read the chain lengths that the stitching wrote
length0=$(awk '$1 == "chain" && $2 == 0 {print $6}' "$chains")
length1=$(awk '$1 == "chain" && $2 == 1 {print $6}' "$chains")
if [ -z "$length0" ] || [ -z "$length1" ]; then
  echo "FAIL: $chains names no chain 0 or 1"
  exit 1
fi
echo "netlist $netlist, chains of $length0 and $length1 flops"

# Compile the netlist with the kit's cells, read in place, and the bench
echo "compiling"
iverilog -g2012 -o "$work/shift.vvp" -s rmu_rail_scan_tb \
  "$here/rmu_rail_scan_tb.sv" "$here/ICGx1_ASAP7_75t_R.sv" "$models" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v" "$netlist"

# Shift and judge
echo "simulating"
vvp -n "$work/shift.vvp" +chain0="$length0" +chain1="$length1" | tee "$work/shift.log"
grep -q '^PASS' "$work/shift.log"
