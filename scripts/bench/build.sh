#!/bin/bash
# Build the bench with Verilator, as sign-off builds it, and with the probes bound into the RTL
set -uo pipefail

work=${1:?usage: build.sh WORK_DIR [EXTRA_SOURCES...]}
shift
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
threads=${BENCH_THREADS:-3}
mkdir -p "$work"
cd "$root"

# Model the other kit cells that the RTL instantiates from their typical Liberty
libs="${FLOW_HOME:?}/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
  $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
if [ ! -s "$work/cells.v" ]; then
  echo "cell models > $work/cells.v"
  yosys -q -p "$(for lib in $libs; do printf 'read_liberty -ignore_miss_func %s; ' "$lib"; done) \
    write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || { echo "build: cell models failed, see $work/cells.log"; exit 2; }
fi

# RTL and bench files from the design's description, the cell models, the probes that sign-off leaves out, then
# any extra sources
sources=$(python3 -c "import json; d = json.load(open('designs/rmu_top.json')); print(' '.join(d['files'] + d['bench']['files']))") \
  || { echo "build: designs/rmu_top.json could not be read"; exit 2; }
sources="scripts/scan/ICGx1_ASAP7_75t_R.sv $work/cells.v $sources tb/rmu_probes.sv $*"

# Rebuild only when a source or the list changes
key=$(cat $sources | sha256sum | cut -d' ' -f1)-$(echo "$sources" | sha256sum | cut -d' ' -f1)
if [ -x "$work/obj/bench" ] && [ "$(cat "$work/obj/key" 2>/dev/null)" = "$key" ]; then
  echo "bench in $work is up to date"
  exit 0
fi

echo "verilator build of the bench > $work/build.log"
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module rmu_tb -j "$threads" --build-jobs "$threads" -Mdir "$work/obj" \
  -o bench $sources > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; echo "build: verilator failed, see $work/build.log"; exit 1; }
echo "$key" > "$work/obj/key"
echo "bench built in $((SECONDS - start)) s"
