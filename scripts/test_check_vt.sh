#!/usr/bin/env bash
# Threshold voltage mix check self-test

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/check_common.sh

name=check-vt-selftest
scratch=${CHECK_SCRATCH:-build/checks/vt_selftest}
rm -rf "$scratch"
mkdir -p "$scratch/final"

# Turn every RVT cell of the tile into its SLVT twin.
echo "self-test: swapping the tile's RVT cells for SLVT"
prepare_netlist "${CHECK_TILE_NETLIST:-build/cem_tile/final/cem_tile.v}" "$scratch/good.v" \
  || { echo "FAIL $name: cannot read the tile netlist"; exit 1; }
sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' "$scratch/good.v.source" > "$scratch/final/cem_tile.v"

# Expect the check to fail on the share, with the copy standing where a final netlist lies.
log=$scratch/slvt.log
status=0
CHECK_TILE_NETLIST=$scratch/final/cem_tile.v CHECK_SCRATCH=$scratch/check scripts/check_vt.sh > "$log" 2>&1 || status=$?
expected="^vt: tile .*SLVT [0-9]+ \([5-9][0-9]\.[0-9]%\)"
if ((status)) && grep -qE "$expected" "$log" && grep -qE '^FAIL check-vt: [0-9]+ SLVT of [0-9]+ cells .*limit at most 32%' "$log"; then
  echo "self-test: pass, tile RVT cells swapped for SLVT: the check exits $status with"
  grep -E "$expected|^FAIL " "$log" | sed 's/^/  /'
  echo "PASS $name: the SLVT copy fails as expected"
else
  echo "self-test: FAIL, tile RVT cells swapped for SLVT: the check exits $status without the expected failure (log $log)"
  echo "FAIL $name: 1 of 1 cases"
  exit 1
fi
