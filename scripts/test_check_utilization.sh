#!/usr/bin/env bash
# Utilization report self-test

set -uo pipefail
cd "$(dirname "$0")/.."

name=check-utilization-selftest
scratch=${CHECK_SCRATCH:-build/checks/utilization_selftest}
tile_def=${CHECK_TILE_DEF:-build/cem_tile/final/cem_tile.def}
rm -rf "$scratch"
mkdir -p "$scratch"
test -s "$tile_def" || { echo "FAIL $name: no tile layout at $tile_def"; exit 1; }

# Drop the rows from a copy of the tile's layout, so that its core has no size.
drop_rows() {
  awk '/^ROW / { dropped++; next } { print } END { exit !dropped }' "$1" > "$2"
}

# Keep only the southern half of the rows, so that the same cells stand on half the core.
halve_rows() {
  awk '/^ROW / { rows++; if (rows > 116) next } { print } END { exit rows < 232 }' "$1" > "$2"
}

cases=(
  "no_rows|the tile's rows dropped|drop_rows|^utilization: .*the DEF has no rows|^FAIL check-utilization: cannot measure the tile"
  "half_rows|the tile's core halved|halve_rows|^utilization: tile 1[0-9][0-9]\.[0-9]+%|^FAIL check-utilization: over the ceiling: tile 1[0-9][0-9]"
)

failures=0
for case in "${cases[@]}"; do
  IFS='|' read -r label description damage expected verdict <<< "$case"
  bad=$scratch/$label.def
  echo "self-test: $description"
  if ! $damage "$tile_def" "$bad"; then
    echo "self-test: FAIL, could not damage the copy: $description"
    failures=$((failures + 1))
    continue
  fi

  # Expect the check to fail, and for this reason.
  log=$scratch/$label.log
  status=0
  CHECK_TILE_DEF=$bad CHECK_SCRATCH=$scratch/$label scripts/check_utilization.sh > "$log" 2>&1 || status=$?
  if ((status)) && grep -qE "$expected" "$log" && grep -qE "$verdict" "$log"; then
    echo "self-test: pass, $description: the check exits $status with"
    grep -E "$expected|^FAIL " "$log" | sed 's/^/  /'
  else
    echo "self-test: FAIL, $description: the check exits $status without the expected failure (log $log)"
    failures=$((failures + 1))
  fi
done

if ((failures)); then
  echo "FAIL $name: $failures of ${#cases[@]} cases"
  exit 1
fi
echo "PASS $name: ${#cases[@]} damaged copies fail as expected"
