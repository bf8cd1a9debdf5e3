#!/usr/bin/env bash
# Clock gating check of the whole design

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/check_common.sh

name=check-gating
scratch=${CHECK_SCRATCH:-build/checks/gating}
limit=90
lanes=8
started=$SECONDS

# Stop with the check's FAIL line.
fail() {
  echo "gating: $*"
  echo "FAIL $name: $*"
  exit 1
}

rm -rf "$scratch"
mkdir -p "$scratch"

# Count each level's flops by the origin of their clocks.
tile_netlist=${CHECK_TILE_NETLIST:-build/cem_tile/final/cem_tile.v}
top_netlist=${CHECK_TOP_NETLIST:-build/cem_top/final/cem_top.v}
top_stage=final
[[ $top_netlist == */final/* ]] || top_stage="placed (the top is not routed)"
[[ $tile_netlist == */final/* ]] || fail "the tile netlist $tile_netlist is not the final one"
for level in tile top; do
  netlist=${level}_netlist
  prepare_netlist "${!netlist}" "$scratch/$level.v" || fail "cannot read a $level netlist from '${!netlist}'"
  CHECK_LEVEL=$level CHECK_NETLIST=$scratch/$level.v.source CHECK_OUT=$scratch/$level.tsv \
    openroad -no_init -exit scripts/check_gating.tcl > "$scratch/$level.log" 2>&1
  status=$?
  grep '^gating: ' "$scratch/$level.log"
  ((status == 0)) && grep -q '^flops' "$scratch/$level.tsv" 2> /dev/null \
    || fail "cannot count the $level's flops (exit $status, log $scratch/$level.log)"
done

# Count a tile flop clocked straight from the tile's clock port as gated where a gate in the top drives that tile's clock pin.
summary=$(awk -F'\t' -v lanes=$lanes '
  FNR == 1 { file++ }
  file == 1 && $1 == "flops" { tile_flops = $2 }
  file == 1 && $1 == "origin" && $2 == "gate" { tile_gated = $3 }
  file == 1 && $1 == "origin" && $2 == "port clk_core" { tile_port = $3 }
  file == 2 && $1 == "flops" { top_flops = $2 }
  file == 2 && $1 == "origin" && $2 == "gate" { top_gated = $3 }
  file == 2 && $1 == "tile" { tiles++; if ($3 == "gate") gated_tiles++ }
  END {
    if (tiles != lanes) { printf "ERROR %d tiles in the top, not %d\n", tiles, lanes; exit }
    flops = lanes * tile_flops + top_flops
    gated = lanes * tile_gated + gated_tiles * tile_port + top_gated
    if (!flops) { print "ERROR no flops"; exit }
    printf "%.2f %d %d %.2f %d %d %.2f %d %d\n", 100 * gated / flops, gated, flops, \
      100 * tile_gated / tile_flops, tile_gated, tile_flops, 100 * top_gated / top_flops, top_gated, top_flops
  }' "$scratch/tile.tsv" "$scratch/top.tsv")
[[ $summary == ERROR* ]] && fail "${summary#ERROR }"
read -r share gated flops tile_share tile_gated tile_flops top_share top_gated top_flops <<< "$summary"
echo "gating: tile $tile_gated of $tile_flops flops gated ($tile_share%), top $top_gated of $top_flops ($top_share%)"
elapsed=$((SECONDS - started))
text="$gated of $flops flops behind clock gates, $share%, limit at least $limit%, tile final and top $top_stage, ${elapsed} s"
awk -v share="$share" -v limit=$limit 'BEGIN { exit !(share >= limit) }' || fail "$text"
echo "PASS $name: $text"
