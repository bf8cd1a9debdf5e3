#!/usr/bin/env bash
# Hold cell count self-test

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/check_common.sh

name=check-hold-cells-selftest
scratch=${CHECK_SCRATCH:-build/checks/hold_cells_selftest}
tile_db=${CHECK_TILE_DB:-build/cem_tile_eco1/final/cem_tile.odb}
rm -rf "$scratch"
mkdir -p "$scratch"
test -s "$tile_db" || { echo "FAIL $name: no tile database at $tile_db"; exit 1; }

# Release 1.1's tile has no spare cells, so no tile spare list of the environment applies to it.
unset CHECK_TILE_SPARES

# Release 1.1's tile holds some 2,600 hold cells, so it must fail the default limit of 500 and pass a limit far above it.
cases=(
  "over|the tile against the default limit|fail|tile|CHECK_TILE_DB=$tile_db|^hold cells: total [0-9]+|^FAIL check-hold-cells: over the limit: tile [0-9]+ \\(and [0-9]+ port buffers sized as delay cells\\) hold cells, limit 500"
  "missing|a missing tile database|fail|tile|CHECK_TILE_DB=$scratch/missing/cem_tile.odb|^hold cells: no tile database at|^FAIL check-hold-cells: no tile database"
  "above|the tile and the top against a limit of 100000|pass|tile top|CHECK_TILE_DB=$tile_db CHECK_HOLD_LIMIT=100000|^hold cells: total [0-9]+|^PASS check-hold-cells: tile [0-9]+ \\(and [0-9]+ port buffers sized as delay cells\\), top [0-9]+ \\(and [0-9]+ port buffers sized as delay cells\\) hold cells, limit 100000"
)

# Bad spare lists: a line that does not parse and a cell that release 1.1's tile lacks, and, with the top's own list, that list
# without one of its cells, a used one where the top has one.
printf 'name\tmaster\tx_um\ty_um\torientation\tuse\nspare_0_inv_0\tINVx1_ASAP7_75t_R\t1.000\t2.000\tN\tspent\n' > "$scratch/unparsed.txt"
printf 'name\tmaster\tx_um\ty_um\torientation\nspare_0_inv_0\tINVx1_ASAP7_75t_R\t1.000\t2.000\tN\n' > "$scratch/stranger.txt"
cases+=(
  "unparsed|a tile spare list with the use spent|fail|tile|CHECK_TILE_DB=$tile_db CHECK_TILE_SPARES=$scratch/unparsed.txt|^hold cells: line 2 of .* has the use \"spent\", neither free nor used|^FAIL check-hold-cells: line 2 of"
  "stranger|a tile spare list of a cell that the tile lacks|fail|tile|CHECK_TILE_DB=$tile_db CHECK_TILE_SPARES=$scratch/stranger.txt|^hold cells: spare list mismatch: spare_0_inv_0 of the spare list is not in the database|^FAIL check-hold-cells: the tile's spare list .* does not match"
)
if [[ -n ${CHECK_TOP_SPARES:-} ]]; then
  left=$(spare_list_first "$CHECK_TOP_SPARES" used '')
  [[ -n $left ]] || left=$(spare_list_first "$CHECK_TOP_SPARES" free '')
  [[ -n $left ]] && spare_list_without "$CHECK_TOP_SPARES" "$left" "$scratch/left_out.txt" ||
    { echo "FAIL $name: cannot leave a cell out of a copy of $CHECK_TOP_SPARES"; exit 1; }
  cases+=(
    "left_out|the top's spare list without $left|fail|top|CHECK_TOP_SPARES=$scratch/left_out.txt|^hold cells: spare list mismatch: $left of the database is not in the spare list|^FAIL check-hold-cells: the top's spare list .* does not match"
  )
else
  echo "self-test: no spare list in CHECK_TOP_SPARES, so no list leaves a cell of the top out"
fi

failures=0
for case in "${cases[@]}"; do
  IFS='|' read -r label description outcome levels settings expected verdict <<< "$case"
  echo "self-test: $description"
  log=$scratch/$label.log
  status=0
  # shellcheck disable=SC2086
  env $settings CHECK_SCRATCH="$scratch/$label" scripts/check_hold_cells.sh $levels > "$log" 2>&1 || status=$?

  # Expect the verdict, and for this reason.
  if [[ $outcome == fail ]]; then
    ((status)) && grep -qE "$expected" "$log" && grep -qE "$verdict" "$log" && good=1 || good=0
  else
    ((status == 0)) && grep -qE "$expected" "$log" && grep -qE "$verdict" "$log" && good=1 || good=0
  fi
  if ((good)); then
    echo "self-test: pass, $description: the check exits $status with"
    grep -E "$expected|^(PASS|FAIL) " "$log" | sed 's/^/  /'
  else
    echo "self-test: FAIL, $description: the check exits $status without the expected $outcome (log $log)"
    failures=$((failures + 1))
  fi
done

if ((failures)); then
  echo "FAIL $name: $failures of ${#cases[@]} cases"
  exit 1
fi
echo "PASS $name: ${#cases[@]} cases, the bad inputs fail and the high limit passes"
