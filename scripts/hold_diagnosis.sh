#!/usr/bin/env bash
# Hold cell diagnosis of one level

set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-tile}
[[ -n ${LAYOUT:-} ]] || { echo "diagnosis: no layout tool given in LAYOUT"; exit 1; }

# Take release 1.1's tile, and its views for the top, unless told otherwise.
case $level in
  tile) db=${DIAG_DB:-build/cem_tile_eco1/final/cem_tile.odb} ;;
  top) db=${DIAG_DB:-build/cem_top/final/cem_top.odb} ;;
  *) echo "diagnosis: unknown level '$level', expected tile or top"; exit 1 ;;
esac
export TILE_BUILD=${TILE_BUILD:-build/cem_tile_eco1}
scratch=${DIAG_SCRATCH:-build/checks/hold_diagnosis}
out=${DIAG_OUT:-$scratch/$level.txt}
test -s "$db" || { echo "diagnosis: no $level database at $db"; exit 1; }
mkdir -p "$scratch" "$(dirname "$out")"

log=$scratch/$level.log
DIAG_LEVEL=$level DIAG_DB=$db DIAG_OUT=$out $LAYOUT scripts/hold_diagnosis.tcl > "$log" 2>&1
status=$?
grep -E '^diagnosis: ' "$log"
grep -E '^Error' "$log" | sed 's/^/diagnosis: /'
if ((status)) || [[ ! -s $out ]]; then
  echo "diagnosis: the $level did not finish (exit $status, log $log)"
  exit 1
fi
