#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
[ $# = 3 ] || { echo "usage: tb/random_start.sh BENCH OUTDIR PERIOD_NS"; exit 2; }

bench=$1
out=$2
period=$3
[ -x "$bench" ] || { echo "random-start: FAIL, no bench at $bench"; exit 1; }
mkdir -p "$out"
rm -f "$out"/*.log

# RUNS
# Every flop, latch, memory and bench variable starts from a value drawn from the seed. The bench
# drives rst_n low from time 0, so the first edges come before the synchronizer has filled.
status=0
runs=0
for seed in 1 2 3 4 5 6 7 8; do
  for case in reset_x resets; do
    for mode in func test_mode; do
      args=(+verilator+rand+reset+2 +verilator+seed+$seed +test=$case)
      [ $case = reset_x ] && args+=(+verify)
      [ $mode = test_mode ] && args+=(+test_mode)
      runs=$((runs + 1))
      if ! result=$(tb/bench_run.sh "$out/${case}_${mode}_seed$seed.log" "$bench" "${args[@]}" +period_ns="$period"); then
        echo "random-start: $case $mode seed $seed FAIL, $result"
        status=1
      fi
    done
  done
done
if [ $status = 0 ]; then
  echo "random-start: PASS, $runs runs from random starts"
else
  echo "random-start: FAIL, see $out"
fi
exit $status
