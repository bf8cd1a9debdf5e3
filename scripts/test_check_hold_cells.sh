#!/usr/bin/env bash
# Hold cell count self-test

set -uo pipefail
cd "$(dirname "$0")/.."

name=check-hold-cells-selftest
scratch=${CHECK_SCRATCH:-build/checks/hold_cells_selftest}
tile_db=${CHECK_TILE_DB:-build/cem_tile_eco1/final/cem_tile.odb}
rm -rf "$scratch"
mkdir -p "$scratch"
test -s "$tile_db" || { echo "FAIL $name: no tile database at $tile_db"; exit 1; }

# Release 1.1's tile holds some 2,600 hold cells, so it must fail the default limit of 500 and pass a limit far above it.
cases=(
  "over|the tile against the default limit|fail|CHECK_TILE_DB=$tile_db|^hold cells: total [0-9]+|^FAIL check-hold-cells: over the limit: tile [0-9]+ \\(and [0-9]+ port buffers sized as delay cells\\) hold cells, limit 500"
  "missing|a missing tile database|fail|CHECK_TILE_DB=$scratch/missing/cem_tile.odb|^hold cells: no tile database at|^FAIL check-hold-cells: no tile database"
  "above|the tile and the top against a limit of 100000|pass|CHECK_TILE_DB=$tile_db CHECK_HOLD_LIMIT=100000|^hold cells: total [0-9]+|^PASS check-hold-cells: tile [0-9]+ \\(and [0-9]+ port buffers sized as delay cells\\), top [0-9]+ \\(and [0-9]+ port buffers sized as delay cells\\) hold cells, limit 100000"
)

failures=0
for case in "${cases[@]}"; do
  IFS='|' read -r label description outcome settings expected verdict <<< "$case"
  echo "self-test: $description"
  log=$scratch/$label.log
  status=0
  levels=(tile)
  [[ $outcome == pass ]] && levels=(tile top)
  # shellcheck disable=SC2086
  env $settings CHECK_SCRATCH="$scratch/$label" scripts/check_hold_cells.sh "${levels[@]}" > "$log" 2>&1 || status=$?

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
