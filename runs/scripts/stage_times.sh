#!/usr/bin/env bash
# Minutes of each ORFS stage of a build, from the last line of every stage log (stage, seconds,
# peak memory in MB, database hash). usage: runs/scripts/stage_times.sh BUILD   (a build/flow folder)
set -eu
logs=$1/logs/asap7/dalea_ifs/base
found=0
for log in "$logs"/*.log; do
  line=$(tail -n 1 "$log")
  if [[ $line =~ ^([0-9]_[0-9a-z_]+)\ +([0-9]+)\ +([0-9]+)\ +[0-9a-f]+$ ]]; then
    printf '%-28s %7.1f min %8d MB\n' "${BASH_REMATCH[1]}" "$(echo "${BASH_REMATCH[2]} / 60" | bc -l)" "${BASH_REMATCH[3]}"
    found=$((found + 1))
  elif [[ $(basename "$log") == 1_2_yosys.log ]]; then
    elapsed=$(grep -o 'Elapsed time: [0-9:.]*' "$log" | tail -n 1 | cut -d' ' -f3)
    if [ -n "$elapsed" ]; then
      printf '%-28s %7.1f min\n' 1_2_yosys "$(echo "$elapsed" | awk -F: '{s = 0; for (i = 1; i <= NF; i++) s = s * 60 + $i; print s / 60}')"
    fi
  fi
done
if [ "$found" -eq 0 ]; then
  echo "stage_times: no stage log with a closing line in $logs" >&2
  exit 1
fi
