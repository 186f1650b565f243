#!/bin/bash
# Scan shift simulation of the top's own chains
# usage: top_shift.sh NETLIST CHAIN_REPORT CELL_MODELS WORK_DIR
set -euo pipefail

netlist=$1
chains=$2
models=$3
work=$4
here=$(dirname "$0")
rtl=$here/../../rtl
mkdir -p "$work"

# Read the chain lengths that the stitching wrote
length16=$(awk '$1 == "chain" && $2 == 16 {print $6}' "$chains")
length17=$(awk '$1 == "chain" && $2 == 17 {print $6}' "$chains")
if [ -z "$length16" ] || [ -z "$length17" ]; then
  echo "FAIL: $chains names no chain 16 or 17"
  exit 1
fi
echo "netlist $netlist, chains of $length16 and $length17 flops"

# Stub the partitions with the ports of their RTL
# Their outputs stay unknown, so a top chain that depended on one would fail.
{
  sed -n '/^module rmu_rail/,/^);/p' "$rtl/rail/rmu_rail.sv"
  echo "endmodule"
} > "$work/rmu_rail.sv"

# Compile the netlist with the kit's cells, the SRAM models, the stub and the bench
echo "compiling"
iverilog -g2012 -o "$work/shift.vvp" -s rmu_top_scan_tb \
  "$here/rmu_top_scan_tb.sv" "$here/ICGx1_ASAP7_75t_R.sv" "$models" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v" \
  "$rtl/rmu_pkg.sv" "$work/rmu_rail.sv" \
  "$rtl/mem/fakeregfile_128x64.sv" "$rtl/mem/fakeregfile_64x64.sv" "$rtl/mem/fakeram_256x64.sv" \
  "$netlist"

# Shift and judge
echo "simulating"
vvp -n "$work/shift.vvp" +chain16="$length16" +chain17="$length17" | tee "$work/shift.log"
grep -q '^PASS' "$work/shift.log"
