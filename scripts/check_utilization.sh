#!/usr/bin/env bash
# Utilization report of both levels

set -uo pipefail
cd "$(dirname "$0")/.."

name=check-utilization
scratch=${CHECK_SCRATCH:-build/checks/utilization}
ceiling=75
started=$SECONDS

# Stop with the check's FAIL line.
fail() {
  echo "utilization: $*"
  echo "FAIL $name: $*"
  exit 1
}

rm -rf "$scratch"
mkdir -p "$scratch"

# Measure each level on its final layout, or the top on its placed one while it is not routed.
tile_def=${CHECK_TILE_DEF:-build/cem_tile/final/cem_tile.def}
top_def=${CHECK_TOP_DEF:-build/cem_top/final/cem_top.def}
top_stage=final
if [[ ! -s $top_def && -z ${CHECK_TOP_DEF:-} ]]; then
  top_def=build/cem_top/placed.def
  top_stage="placed (the top is not routed)"
fi
for level in tile top; do
  def=${level}_def
  test -s "${!def}" || fail "no $level layout at '${!def}'"
  CHECK_LEVEL=$level CHECK_DEF=${!def} CHECK_OUT=$scratch/$level.tsv openroad -no_init -exit scripts/check_utilization.tcl \
    > "$scratch/$level.log" 2>&1
  status=$?
  grep -E '^(utilization: |Error: )' "$scratch/$level.log" | sed 's/^Error: /utilization: error: /'
  ((status == 0)) && [[ -s $scratch/$level.tsv ]] || fail "cannot measure the $level (exit $status, log $scratch/$level.log)"
done

# Hold both figures under the ceiling, above which repair and the clock tree found too few free sites.
tile_share=$(cut -f2 "$scratch/tile.tsv")
top_share=$(cut -f2 "$scratch/top.tsv")
elapsed=$((SECONDS - started))
text=$(printf "tile %.1f%%, top strip with memories %.1f%%, ceiling %d%%, tile final and top %s, %d s" \
  "$tile_share" "$top_share" $ceiling "$top_stage" $elapsed)
awk -v tile="$tile_share" -v top="$top_share" -v ceiling=$ceiling 'BEGIN { exit !(tile <= ceiling && top <= ceiling) }' \
  || fail "over the ceiling: $text"
echo "PASS $name: $text"
