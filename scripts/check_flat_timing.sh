#!/usr/bin/env bash
# Flat timing check of the top with every tile

set -uo pipefail
cd "$(dirname "$0")/.."

name=check-flat-timing
scratch=${CHECK_SCRATCH:-build/checks/flat_timing}
constraints=${CHECK_CONSTRAINTS:-constraints}
modes=(func shift)
started=$SECONDS

# Stop with the check's FAIL line.
fail() {
  echo "flat: $*"
  echo "FAIL $name: $*"
  exit 1
}

# Copy a level's final netlist and the parasitics of its sign-off run into the scratch folder, if that run was made on the level's final layout.
take_level() {
  local level=$1 design=$2 netlist=$3 run=$4
  local def=${netlist%.*}.def
  mkdir -p "$scratch/$level"
  cp "$netlist" "$scratch/$level/$design.v"
  for corner in SS FF; do
    test -s "$run/parasitics/$corner.spef" || fail "no $corner parasitics of $design under $run/parasitics"
    cp "$run/parasitics/$corner.spef" "$scratch/$level/$corner.spef"
  done
  cmp -s "$run/layout/final.def" "$def" || fail "the parasitics under $run were extracted from another layout than $def"
  echo "flat: $level netlist $netlist, parasitics $run/parasitics/{SS,FF}.spef"
}

rm -rf "$scratch"
mkdir -p "$scratch"
[[ -n ${LAYOUT:-} ]] || fail "no timer given in LAYOUT"

# final netlists and parasitics of both levels
tile_netlist=${CHECK_TILE_NETLIST:-build/cem_tile/final/cem_tile.v}
top_netlist=${CHECK_TOP_NETLIST:-build/cem_top/final/cem_top.v}
test -s "$tile_netlist" || fail "tile not routed: no final netlist at $tile_netlist"
test -s "$top_netlist" || fail "top not routed: no final netlist at $top_netlist"
take_level tile cem_tile "$tile_netlist" "${CHECK_TILE_RUN:-build/signoff/cem_tile}"
take_level top cem_top "$top_netlist" "${CHECK_TOP_RUN:-build/signoff/cem_top}"

# Time each mode at both corners.
for mode in "${modes[@]}"; do
  sdc=$constraints/cem_top.$mode.sdc
  test -s "$sdc" || fail "no constraints at $sdc"
  echo "flat: timing mode $mode"
  log=$scratch/$mode.log
  FLAT_MODE=$mode FLAT_SDC=$sdc FLAT_TILE_NETLIST=$scratch/tile/cem_tile.v FLAT_TOP_NETLIST=$scratch/top/cem_top.v \
    FLAT_TILE_PARASITICS=$scratch/tile FLAT_TOP_PARASITICS=$scratch/top FLAT_OUT=$scratch/$mode.tsv \
    $LAYOUT scripts/check_flat_timing.tcl > "$log" 2>&1
  status=$?
  grep -E '^(flat: |Found [0-9]+ unannotated)' "$log"
  grep -E '^Error' "$log" | sed 's/^/flat: /'
  ((status == 0)) && [[ $(wc -l < "$scratch/$mode.tsv" 2> /dev/null) -eq 4 ]] || fail "the $mode timing did not finish (exit $status, log $log)"

  # A complete read leaves unannotated only the drivers of unused outputs: tie cells, adder carries and memory bits that nothing reads.
  # Spare cells' outputs are unused too, and counted apart.
  read -r unannotated spares < <(awk '
    /^Found [0-9]+ unannotated drivers/ { listing = 1; found = 1; next }
    listing && /^Found / { listing = 0 }
    listing && NF == 1 { if ($1 ~ /(^|\/)spare_/) spare++; else other++ }
    END { if (found) print other + 0, spare + 0 }' "$log")
  [[ -n $unannotated ]] || fail "no parasitic annotation report in $log"
  echo "flat: $unannotated drivers without parasitics in mode $mode, and $spares of spare cells"
  ((unannotated <= 1000)) || fail "$unannotated drivers without parasitics in mode $mode (log $log)"
done

# Every check in every mode at both corners must hold.
cat "$scratch"/{func,shift}.tsv > "$scratch/slack.tsv"
worst=$(awk -F'\t' '{ printf "%s%s %s %s %.1f ps", (NR > 1 ? ", " : ""), $1, $2, $3, $4 }' "$scratch/slack.tsv")
negative=$(awk -F'\t' '$4 < 0 { printf "%s%s %s %s", (found++ ? ", " : ""), $1, $2, $3 }' "$scratch/slack.tsv")
elapsed=$((SECONDS - started))
[[ -z $negative ]] || fail "negative slack in $negative: $worst, ${elapsed} s"
echo "PASS $name: worst slack $worst, limit 0 ps, ${elapsed} s"
