#!/usr/bin/env bash
# Threshold voltage mix check of the whole design

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/check_common.sh

name=check-vt
scratch=${CHECK_SCRATCH:-build/checks/vt}
limit=32
lanes=8
started=$SECONDS

# Stop with the check's FAIL line.
fail() {
  echo "vt: $*"
  echo "FAIL $name: $*"
  exit 1
}

# Count a netlist's standard cells by threshold voltage, as RVT, LVT and SLVT; taps, fill and decap cells are not logic and are left out.
count_vt() {
  awk '
    /^ +[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL) / {
      cell = $1
      if (cell ~ /^(TAPCELL|FILLER|DECAP)/) next
      vt = cell
      sub(/.*_ASAP7_75t_/, "", vt)
      count[vt]++
    }
    END { printf "%d %d %d\n", count["R"], count["L"], count["SL"] }
  ' "$1"
}

rm -rf "$scratch"
mkdir -p "$scratch"

tile_netlist=${CHECK_TILE_NETLIST:-build/cem_tile/final/cem_tile.v}
top_netlist=${CHECK_TOP_NETLIST:-build/cem_top/final/cem_top.v}
top_stage=final
[[ $top_netlist == */final/* ]] || top_stage="placed (the top is not routed)"
[[ $tile_netlist == */final/* ]] || fail "the tile netlist $tile_netlist is not the final one"

# cells of each level
for level in tile top; do
  netlist=${level}_netlist
  prepare_netlist "${!netlist}" "$scratch/$level.v" || fail "cannot read a $level netlist from '${!netlist}'"
  read -r rvt lvt slvt < <(count_vt "$scratch/$level.v.source")
  total=$((rvt + lvt + slvt))
  ((total)) || fail "no standard cells in the $level netlist ${!netlist}"
  printf -v "${level}_counts" '%d %d %d' "$rvt" "$lvt" "$slvt"
  awk -v level=$level -v netlist="${!netlist}" -v rvt=$rvt -v lvt=$lvt -v slvt=$slvt 'BEGIN {
    total = rvt + lvt + slvt
    printf "vt: %s (%s): %d cells, RVT %d (%.1f%%), LVT %d (%.1f%%), SLVT %d (%.1f%%)\n", level, netlist, total, \
      rvt, 100 * rvt / total, lvt, 100 * lvt / total, slvt, 100 * slvt / total
  }'
done

# whole design: every tile and the top
read -r tile_rvt tile_lvt tile_slvt <<< "$tile_counts"
read -r top_rvt top_lvt top_slvt <<< "$top_counts"
cells=$((lanes * (tile_rvt + tile_lvt + tile_slvt) + top_rvt + top_lvt + top_slvt))
slvt=$((lanes * tile_slvt + top_slvt))
share=$(awk -v slvt=$slvt -v cells=$cells 'BEGIN { printf "%.2f", 100 * slvt / cells }')
elapsed=$((SECONDS - started))
text="$slvt SLVT of $cells cells in $lanes tiles and the top, $share%, limit at most $limit%, tile final and top $top_stage, ${elapsed} s"
awk -v share="$share" -v limit=$limit 'BEGIN { exit !(share <= limit) }' || fail "$text"
echo "PASS $name: $text"
