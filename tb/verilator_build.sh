#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
[ $# = 1 ] || [ $# = 3 ] || { echo "usage: tb/verilator_build.sh OUTDIR [RTL_FILE REPLACEMENT]"; exit 2; }

out=$1
mkdir -p "$out"
rm -rf "$out/obj" "$out/build.log"

# SOURCES
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
if [ $# = 3 ]; then
  found=0
  for i in "${!rtl[@]}"; do
    if [ "${rtl[$i]}" = "$2" ]; then
      rtl[$i]=$3
      found=1
    fi
  done
  [ $found = 1 ] || { echo "verilator-build: $2 is not an RTL file of design.json"; exit 1; }
fi

# BUILD
# The options follow the sign-off bench. With unique initial values every variable can start from
# a seeded random value at run time (+verilator+rand+reset+2).
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
  --Mdir "$out/obj" --top-module dalea_ifs_tb -o bench \
  tb/macros/*.sv "${rtl[@]}" tb/dalea_ifs_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "verilator-build: FAIL, see $out/build.log"; exit 1; }
[ -x "$out/obj/bench" ] || { echo "verilator-build: FAIL, no bench in $out/obj"; exit 1; }
echo "verilator-build: $out/obj/bench"
