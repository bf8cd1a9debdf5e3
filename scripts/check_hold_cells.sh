#!/usr/bin/env bash
# Hold cell count of both levels

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/check_common.sh

name=check-hold-cells
scratch=${CHECK_SCRATCH:-build/checks/hold_cells}
limit=${CHECK_HOLD_LIMIT:-500}
levels=("$@")
((${#levels[@]})) || levels=(tile top)
started=$SECONDS

# Stop with the check's FAIL line.
fail() {
  echo "hold cells: $*"
  echo "FAIL $name: $*"
  exit 1
}

rm -rf "$scratch"
mkdir -p "$scratch"
[[ -n ${LAYOUT:-} ]] || fail "no layout tool given in LAYOUT"
[[ $limit =~ ^[0-9]+$ ]] || fail "the limit '$limit' is not a whole number"

tile_db=${CHECK_TILE_DB:-build/cem_tile/final/cem_tile.odb}
top_db=${CHECK_TOP_DB:-build/cem_top/final/cem_top.odb}
declare -A groups=([tile]=7 [top]=8)
results=()
over=()
for level in "${levels[@]}"; do
  [[ -n ${groups[$level]:-} ]] || fail "unknown level '$level', expected tile or top"
  db=${level}_db
  test -s "${!db}" || fail "no $level database at '${!db}'"

  # Take the level's spare list, where given, as a table of name and use. Without it every spare_ cell counts as free.
  spare_variable=CHECK_${level^^}_SPARES
  spares=
  if [[ -v $spare_variable ]]; then
    spares=$scratch/${level}_spares.tsv
    problem=$(spare_table "${!spare_variable}" "$spares") || fail "$problem"
    echo "hold cells: spare list ${!spare_variable}: $(spare_counts "$spares") spare cells"
  else
    echo "hold cells: no spare list in $spare_variable, so every spare_ cell of the $level counts as free"
  fi

  # Count the level's hold cells by group.
  log=$scratch/$level.log
  table=$scratch/$level.tsv
  echo "hold cells: counting the $level in ${!db}"
  HOLD_LEVEL=$level HOLD_DB=${!db} HOLD_OUT=$table HOLD_SPARES=$spares $LAYOUT scripts/hold_cells.tcl > "$log" 2>&1
  status=$?
  grep -E '^hold cells: ' "$log"
  grep -E '^Error' "$log" | sed 's/^/hold cells: /'
  mismatch=$(sed -n 's/^hold cells: spare list mismatch: //p' "$log" | head -n 1)
  [[ -z $mismatch ]] || fail "the $level's spare list ${!spare_variable} does not match ${!db}: $mismatch"
  ((status == 0)) && [[ -s $table ]] || fail "cannot count the $level's hold cells (exit $status, log $log)"

  # Take the total only when the table has every group and adds up to it.
  total=$(sed -n 's/^hold cells: total \([0-9][0-9]*\),.*/\1/p' "$log")
  port_delays=$(sed -n 's/^hold cells: total .*, \([0-9][0-9]*\) port buffers sized as delay cells$/\1/p' "$log")
  [[ -n $total && -n $port_delays ]] || fail "no total in $log"
  sum=$(awk -F'\t' -v rows="${groups[$level]}" '
    NR == 1 { if ($0 != "group\tcells\tscan_hops\tfunctional") bad = 1; next }
    NF != 4 || $2 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ || $4 !~ /^[0-9]+$/ || $2 != $3 + $4 { bad = 1 }
    { cells += $2; count++ }
    END { if (bad || count != rows) print "ERROR"; else print cells }' "$table")
  [[ $sum == "$total" ]] || fail "the $level's table $table does not add up to its total of $total"
  results+=("$level $total (and $port_delays port buffers sized as delay cells)")
  ((total <= limit)) || over+=("$level $total")
done

# Hold every level's count at or under the limit.
elapsed=$((SECONDS - started))
text="$(IFS=,; echo "${results[*]}" | sed 's/,/, /g') hold cells, limit $limit, $elapsed s"
((${#over[@]} == 0)) || fail "over the limit: $text"
echo "PASS $name: $text"
