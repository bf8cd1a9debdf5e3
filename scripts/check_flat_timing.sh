#!/usr/bin/env bash
# Flat timing check of the top with every tile

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/check_common.sh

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

# Take each level's spare list, where given, and match it to the level's netlist. Without it every spare_ cell counts as free.
for level in tile top; do
  variable=CHECK_${level^^}_SPARES
  list=${!variable:-}
  if [[ ! -v $variable ]]; then
    echo "flat: no spare list in $variable, so every spare_ cell of the $level counts as free"
    continue
  fi
  netlist=${level}_netlist
  problem=$(spare_table "$list" "$scratch/$level/spares.tsv") || fail "$problem"
  problem=$(spare_netlist_match "$scratch/$level/spares.tsv" "$list" "$scratch/$level/cem_$level.v" "${!netlist}") || fail "$problem"
  echo "flat: $level spare list $list: $(spare_counts "$scratch/$level/spares.tsv") spare cells"
done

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
  # Free spare cells' outputs are unused too, and counted apart. A used spare cell counts with the rest, so its output must have
  # parasitics like any other, and it is named where it has none.
  used=$scratch/$mode.used_spares.txt
  read -r unannotated spares < <(awk -v tile_table="$scratch/tile/spares.tsv" -v top_table="$scratch/top/spares.tsv" -v used="$used" '
    BEGIN {
      while ((getline line < tile_table) > 0) { split(line, field, "\t"); use["tile", field[1]] = field[2]; listed["tile"] = 1 }
      while ((getline line < top_table) > 0) { split(line, field, "\t"); use["top", field[1]] = field[2]; listed["top"] = 1 }
      printf "" > used
    }
    /^Found [0-9]+ unannotated drivers/ { listing = 1; found = 1; next }
    listing && /^Found / { listing = 0 }
    listing && NF == 1 {
      level = "top"
      cell = $1
      if (match(cell, /^u_tile_[0-9]+\//)) { level = "tile"; cell = substr(cell, RLENGTH + 1) }
      sub(/\/[^\/]*$/, "", cell)
      if (!(level in listed)) {
        if (cell ~ /^spare_/) spare++; else other++
      } else if (use[level, cell] == "free") {
        spare++
      } else {
        other++
        if (use[level, cell] == "used") print $1 > used
      }
    }
    END { if (found) print other + 0, spare + 0 }' "$log")
  [[ -n $unannotated ]] || fail "no parasitic annotation report in $log"
  used_count=$(wc -l < "$used")
  head -n 10 "$used" | sed 's/^/flat: used spare output without parasitics: /'
  ((used_count <= 10)) || echo "flat: and $((used_count - 10)) more used spare outputs without parasitics, listed in $used"
  echo "flat: $unannotated drivers without parasitics in mode $mode ($used_count of them used spare cells), and $spares of free spare cells"
  ((used_count == 0)) || fail "$used_count used spare cells drive nets without parasitics in mode $mode (log $log)"
  ((unannotated <= 1000)) || fail "$unannotated drivers without parasitics in mode $mode (log $log)"
done

# Every check in every mode at both corners must hold.
cat "$scratch"/{func,shift}.tsv > "$scratch/slack.tsv"
worst=$(awk -F'\t' '{ printf "%s%s %s %s %.1f ps", (NR > 1 ? ", " : ""), $1, $2, $3, $4 }' "$scratch/slack.tsv")
negative=$(awk -F'\t' '$4 < 0 { printf "%s%s %s %s", (found++ ? ", " : ""), $1, $2, $3 }' "$scratch/slack.tsv")
elapsed=$((SECONDS - started))
[[ -z $negative ]] || fail "negative slack in $negative: $worst, ${elapsed} s"
echo "PASS $name: worst slack $worst, limit 0 ps, ${elapsed} s"
