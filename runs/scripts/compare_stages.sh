#!/usr/bin/env bash
# Compares two ORFS builds stage by stage up to global route: every report, and every stage log
# with elapsed times, memory, thread counts and paths taken out. The last line of a stage log keeps
# the stage's database hash. Prints one line a file and fails if any differs or is missing.
# usage: runs/scripts/compare_stages.sh BUILD_A BUILD_B   (each a build/flow folder)
set -u
a=$1
b=$2
sub=asap7/dalea_ifs/base
status=0

normalise() {
  sed -E -e 's#/[^ ]*/build/flow#BUILD#g' -e 's#/[^ ]*/(flow|src)/#ROOT/#g' \
    -e '/^(Took|Elapsed time|Time spent|real|user|sys)\b/d' -e '/elapsed time|[Mm]emory|peak|RSS|runtime|[Tt]hread/d' \
    -e 's/[0-9]+(\.[0-9]+)? ?(sec|seconds|s)\b/T/g' \
    -e 's/^([0-9]_[0-9a-z_]+) +[0-9]+ +[0-9]+ +([0-9a-f]+)$/\1 \2/' "$1"
}

for file in reports/$sub/synth_stat.txt reports/$sub/synth_check.txt reports/$sub/2_floorplan_final.rpt \
  reports/$sub/3_global_place.rpt reports/$sub/3_resizer.rpt reports/$sub/3_detailed_place.rpt \
  reports/$sub/4_cts_final.rpt reports/$sub/5_global_route.rpt reports/$sub/congestion-5.rpt \
  logs/$sub/1_2_yosys.log logs/$sub/2_1_floorplan.log logs/$sub/2_2_floorplan_macro.log \
  logs/$sub/2_3_floorplan_tapcell.log logs/$sub/2_4_floorplan_pdn.log logs/$sub/3_1_place_gp_skip_io.log \
  logs/$sub/3_2_place_iop.log logs/$sub/3_3_place_gp.log logs/$sub/3_4_place_resized.log \
  logs/$sub/3_5_place_dp.log logs/$sub/4_1_cts.log logs/$sub/5_1_grt.log; do
  if [ ! -f "$a/$file" ] || [ ! -f "$b/$file" ]; then
    echo "MISSING $file"
    status=1
    continue
  fi
  lines=$(normalise "$a/$file" | wc -l)
  differ=$(diff <(normalise "$a/$file") <(normalise "$b/$file") | grep -c '^[<>]')
  if [ "$differ" -eq 0 ]; then
    echo "SAME    $file ($lines lines)"
  else
    echo "DIFFER  $file ($differ lines of $lines)"
    status=1
  fi
done
exit $status
