#!/usr/bin/env bash
# Clock gating check self-test

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/check_common.sh

name=check-gating-selftest
scratch=${CHECK_SCRATCH:-build/checks/gating_selftest}
rm -rf "$scratch"
mkdir -p "$scratch"

# Clock every flop of the tile straight from its clock port, past the clock gates.
echo "self-test: rewiring the tile's flops to clk_core"
prepare_netlist "${CHECK_TILE_NETLIST:-build/cem_tile/final/cem_tile.v}" "$scratch/good.v" \
  || { echo "FAIL $name: cannot read the tile netlist"; exit 1; }
awk '
  /^ +[A-Za-z0-9_]+ / { flop = $1 ~ /^(DFF|SDF|ASYNC_DFF)/ }
  flop && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK(clk_core)"); rewired++ }
  { print }
  END { exit !rewired }
' "$scratch/good.v.source" > "$scratch/ungated.v" || { echo "FAIL $name: could not rewire the copy"; exit 1; }

# Expect the check to fail on the share, with the copy standing where a final netlist lies.
mkdir -p "$scratch/final"
cp "$scratch/ungated.v" "$scratch/final/cem_tile.v"
log=$scratch/ungated.log
status=0
CHECK_TILE_NETLIST=$scratch/final/cem_tile.v CHECK_SCRATCH=$scratch/check scripts/check_gating.sh > "$log" 2>&1 || status=$?
expected="^gating: cem_tile: [0-9]+ flops clocked from port clk_core"
if ((status)) && grep -qE "$expected" "$log" && grep -qE '^FAIL check-gating: [0-9]+ of [0-9]+ flops behind clock gates, [0-9.]+%, limit' "$log"; then
  echo "self-test: pass, tile flops clocked past the gates: the check exits $status with"
  grep -E "$expected|^FAIL " "$log" | sed 's/^/  /'
  echo "PASS $name: the ungated copy fails as expected"
else
  echo "self-test: FAIL, tile flops clocked past the gates: the check exits $status without the expected failure (log $log)"
  echo "FAIL $name: 1 of 1 cases"
  exit 1
fi
