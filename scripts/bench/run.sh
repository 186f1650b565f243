#!/bin/bash
# Run the bench, several runs at once, each judged as sign-off judges it: its last line must be BENCH PASS
set -uo pipefail

bench=${1:?usage: run.sh BENCH LOG_DIR [RUN...]}
logs=${2:?usage: run.sh BENCH LOG_DIR [RUN...]}
shift 2
threads=${BENCH_THREADS:-3}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$logs"
cd "$root"

# Every run of the design's description when none is named; a run is a set of plusargs such as "test=config"
if [ $# -eq 0 ]; then
  mapfile -t runs < <(python3 -c "import json; print('\n'.join(a.replace('+', '').replace(' ', ',') for a in json.load(open('designs/rmu_top.json'))['bench']['plusargs']))")
else
  runs=("$@")
fi

run_one() {
  local run=$1
  local log="$logs/$run.log"
  local start=$SECONDS
  timeout 300 "$bench" $(echo "+$run" | sed 's/,/ +/g') +period_ns=1 > "$log" 2>&1
  local verdict="BENCH FAIL"
  # Verilator's own report follows the bench's last line
  if [ "$(grep -v -E '^- |^$' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E '^BENCH FAIL|%Error' "$log"; then
    verdict="BENCH PASS"
  fi
  echo "$run: $verdict in $((SECONDS - start)) s, $(grep -o 'ends at cycle [0-9]*' "$log" | tail -n 1 || echo 'no end'), $log"
}
export -f run_one
export bench logs

printf '%s\n' "${runs[@]}" | xargs -P "$threads" -I {} bash -c 'run_one {}' | tee "$logs/summary.txt"
failed=$(grep -c 'BENCH FAIL' "$logs/summary.txt")
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
