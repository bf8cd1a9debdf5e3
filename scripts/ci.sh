#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()
started=$SECONDS

# Record one step's result.
record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $name ($((SECONDS - started)) s in)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name (log build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
  fi
}

# Apply both releases' patches to copies of the sources, which the newest release reads.
echo "ci: applying release 1.1's and release 1.3's patches"
make eco1-source eco2-source > build/ci/sources.log 2>&1
record sources $?

# Run the newest release's function checks at the top in the background on eight cores, beside the flow below. Mutants
# take ten minutes on twelve cores after these and would set the length of CI; make signoff runs them in every top's and
# every tile's sign-off.
echo "ci: starting lock, design, bench and coverage of release 1.3's top"
signoff run signoff/cem_top_1p3.toml --only lock,design,bench,coverage -j 8 --out build/signoff/ci_cem_top_1p3 \
  > build/ci/function_cem_top_1p3.log 2>&1 &
pid_top=$!

# Test both patches and run the tile's function checks of release 1.3 in the background, on two cores.
echo "ci: testing the patches, then lock, design and bench of release 1.3's tile"
(
  make eco1-patch-test eco2-patch-test &&
    signoff run signoff/cem_tile_1p3.toml --only lock,design,bench -j 2 --out build/signoff/ci_cem_tile_1p3
) > build/ci/release_1p3.log 2>&1 &
pid_tile=$!

# Run the flow of the newest placed release in the foreground: release 1.2's tile through global placement with its
# equivalence proof, its early sign-off and floorplan check, and the top placed on that tile's views with its own.
for target in tile-1p2-ci top-1p2-ci; do
  echo "ci: running make $target"
  make $target > build/ci/$target.log 2>&1
  record $target $?
done

# Collect the function checks.
wait "$pid_tile"
status=$?
tail -n 12 build/ci/release_1p3.log
record release_1p3 $status

wait "$pid_top"
status=$?
tail -n 12 build/ci/function_cem_top_1p3.log
record function_cem_top_1p3 $status

echo "ci: $passed passed, $failed failed in $((SECONDS - started)) s"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi
