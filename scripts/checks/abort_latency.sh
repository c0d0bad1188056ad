#!/bin/sh
# Abort latency over every run of the top testbench
# usage: abort_latency.sh BENCH OUT_DIR
set -eu
bench=$1
out=$2
limit=7
[ -x "$bench" ] || { echo "FAIL bench $bench is missing"; exit 1; }
mkdir -p "$out"
rm -f "$out"/run.*.log

python3 -c 'import json; print("\n".join(json.load(open("designs/msd_top.json"))["bench"]["plusargs"]))' > "$out/runs.txt"
[ -s "$out/runs.txt" ] || { echo "FAIL no bench runs listed"; exit 1; }

failures=0
count=0
worst=-1
index=0
while read -r plusargs; do
  index=$((index + 1))
  log=$out/run.$index.log
  $bench +verilator+seed+1 $plusargs +period_ns=1 > "$log" 2>&1 || true
  run_count=$(awk '$1 == "FIGURE" && $2 == "abort_latency_count" { print $3 }' "$log")
  run_max=$(awk '$1 == "FIGURE" && $2 == "abort_latency_max" { print $3 }' "$log")
  run_errors=$(awk '$1 == "FIGURE" && $2 == "abort_monitor_errors" { print $3 }' "$log")
  if ! grep -q "^BENCH PASS" "$log" || [ -z "$run_count" ] || [ -z "$run_max" ] || [ "$run_errors" != 0 ]; then
    grep "^ERROR" "$log" | head -3
    echo "FAIL run $plusargs: bench or monitor failed, see $log"
    failures=$((failures + 1))
    continue
  fi
  echo "$plusargs: $run_count aborts, longest $run_max cycles"
  count=$((count + run_count))
  [ "$run_max" -gt "$worst" ] && worst=$run_max
done < "$out/runs.txt"

echo "FIGURE abort_latency_count $count"
echo "FIGURE abort_latency_max $worst"
if [ "$count" -eq 0 ]; then
  echo "FAIL no abort was measured"
  failures=$((failures + 1))
fi
if [ "$worst" -gt "$limit" ]; then
  echo "FAIL abort latency of $worst cycles is over $limit"
  failures=$((failures + 1))
fi
[ "$failures" -eq 0 ] || exit 1
echo "PASS abort latency at most $worst cycles, limit $limit"
