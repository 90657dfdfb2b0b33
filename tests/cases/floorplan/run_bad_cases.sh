#!/bin/sh
set -u
results=$1
scratch=$2
mkdir -p "$scratch"

expect_failure() {
  name=$1
  message=$2
  shift 2
  if "$@" > "$scratch/$name.log" 2>&1; then
    echo "$name: check_floorplan passed a bad input"
    exit 1
  fi
  if ! grep -q "FAIL $message" "$scratch/$name.log"; then
    echo "$name: check_floorplan failed, but not with '$message'"
    exit 1
  fi
  echo "$name: check_floorplan failed as it should ($message)"
}

if ! openroad -python -no_splash tests/cases/floorplan/turned_ref_bank.py \
  "$results/3_place.odb" "$scratch/turned_ref_bank.odb" > "$scratch/turned_ref_bank_build.log" 2>&1; then
  echo "turned_ref_bank: the bad database could not be written"
  exit 1
fi

expect_failure turned_ref_bank "u_ref_bank0: orientation R0" \
  openroad -python -no_splash scripts/check_floorplan.py --floorplan "$results/2_floorplan.odb" \
  --placed "$scratch/turned_ref_bank.odb" --settings flow/config.mk

expect_failure layers_above_m7 "MAX_ROUTING_LAYER is M8" \
  openroad -python -no_splash scripts/check_floorplan.py --floorplan "$results/2_floorplan.odb" \
  --placed "$results/3_place.odb" --settings tests/cases/floorplan/layers_above_m7.mk

if ! openroad -python -no_splash tests/cases/floorplan/grown_outline.py \
  "$results/2_floorplan.odb" "$scratch/grown_outline.odb" > "$scratch/grown_outline_build.log" 2>&1; then
  echo "grown_outline: the bad database could not be written"
  exit 1
fi

expect_failure grown_outline "die \[0.0, 0.0, 205.2" \
  openroad -python -no_splash scripts/check_floorplan.py --floorplan "$scratch/grown_outline.odb" \
  --placed "$results/3_place.odb" --settings flow/config.mk
