#!/bin/sh
set -eu
[ $# = 2 ] || { echo "usage: regfile_wrong_tile.sh DALEA_REGFILE_SV COPY"; exit 2; }

# Entry 0 of tile 0 takes its ahead W0 decode from tile 1
sed "s/w0_slot_next == 3'(t)/w0_slot_next == 3'(t == 0 \&\& r == 0 \&\& c == 0 ? 1 : t)/" "$1" > "$2"
changed=$(diff "$1" "$2" | grep -c '^<' || true)
[ "$changed" = 1 ] || { echo "regfile_wrong_tile: the W0 ahead decode changed on $changed lines, not 1"; exit 1; }
