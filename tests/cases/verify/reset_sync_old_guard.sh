#!/bin/sh
set -eu
[ $# = 2 ] || { echo "usage: reset_sync_old_guard.sh DALEA_RESET_SYNC_SV COPY"; exit 2; }

# The assertions go back to the control reset alone
sed 's/assign in_reset = rst || !reset_seen;/assign in_reset = rst;/' "$1" > "$2"
changed=$(diff "$1" "$2" | grep -c '^<' || true)
[ "$changed" = 1 ] || { echo "reset_sync_old_guard: the assertion gate changed on $changed lines, not 1"; exit 1; }
