#!/usr/bin/env bash
set -uo pipefail
[ $# -ge 2 ] || { echo "usage: tb/bench_run.sh LOG BENCH [PLUSARG...]"; exit 2; }

# A run passes as a sign-off bench run does: exit 0, its last BENCH line BENCH PASS, and no
# BENCH FAIL or error. A failing run prints its first failure line.
log=$1
shift
timeout 60 "$@" > "$log" 2>&1
rc=$?
last=$(grep '^BENCH' "$log" | tail -n 1)
if [ $rc = 0 ] && ! grep -q '%Error\|BENCH FAIL' "$log" && [ "$last" = "BENCH PASS" ]; then
  exit 0
fi
first=$(grep -m 1 '%Error\|BENCH FAIL' "$log")
echo "exit $rc, ${first:-no failure line, last BENCH line: ${last:-none}}"
exit 1
