#!/bin/sh
set -u
views=$1
odb=$2
work=$3
status=0

expect_failure() {
  name=$1
  message=$2
  shift 2
  copy=$work/bad_$name
  if ! python3 tests/cases/views/damage.py "$name" "$views" "$copy" > "$work/bad_$name.log" 2>&1; then
    echo "$name: the damaged copy could not be written"
    status=1
    return
  fi
  if python3 scripts/check_views.py --views "$copy" --odb "$odb" --work "$work" --reuse --corners slow "$@" \
    >> "$work/bad_$name.log" 2>&1; then
    echo "$name: check_views passed a bad input"
    status=1
  elif ! grep -q "^FAIL $message" "$work/bad_$name.log"; then
    echo "$name: check_views failed, but not with '$message'"
    status=1
  else
    echo "$name: check_views failed as it should ($(grep -m1 "^FAIL $message" "$work/bad_$name.log"))"
  fi
}

mkdir -p "$work"
expect_failure turned_pin "views_ports_lef .*another direction" --only ports
expect_failure narrow_bus "views_ports_lef .*another width" --only ports
expect_failure dropped_flop "views_scan .* 1 unlisted" --only scan
expect_failure tall_outline "views_outline " --only outline
expect_failure broken_liberty "views_liberty_loads_slow" --only liberty
expect_failure late_setup "views_model_slow .*ref_data\[0\] setup" --only liberty
expect_failure early_hold "views_model_slow .*res_valid hold rise" --only liberty
expect_failure model_driver "views_model_driver_slow" --only liberty
expect_failure sourced_sdc "views_sdc_closed_func_slow" --only sdc --modes func
expect_failure unmatched_sdc "views_sdc_reads_func_slow" --only sdc --modes func
expect_failure shifted_delay "views_sdc_func_slow .*src_valid setup" --only sdc --modes func
exit $status
