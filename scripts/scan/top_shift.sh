#!/bin/bash
# Scan shift simulation of the top's own chains, 16 and 17
# usage: top_shift.sh NETLIST CHAIN_REPORT CELL_MODELS WORK_DIR
set -euo pipefail

netlist=$1
chains=$2
models=$3
work=$4
here=$(dirname "$0")
rtl=$here/../../rtl
mkdir -p "$work"

# Stub the partitions with the ports of their RTL
# Their outputs stay unknown, so a top chain that depended on one would fail.
{
  sed -n '/^module rmu_rail/,/^);/p' "$rtl/rail/rmu_rail.sv"
  echo "endmodule"
} > "$work/rmu_rail.sv"

# The SRAMs are the project's models
"$here/shift.sh" rmu_top_scan_tb 16 "$netlist" "$chains" "$models" "$work" \
  "$rtl/rmu_pkg.sv" "$work/rmu_rail.sv" \
  "$rtl/mem/fakeregfile_128x64.sv" "$rtl/mem/fakeregfile_64x64.sv" "$rtl/mem/fakeram_256x64.sv"
