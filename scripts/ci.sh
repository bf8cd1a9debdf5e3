#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Record one step's result.
record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name (log build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
  fi
}

# Run the function checks of both levels in the background, four cores each.
echo "ci: starting lock, design, bench, coverage and mutants at both levels"
for level in cem_top cem_tile; do
  signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_$level \
    > build/ci/function_$level.log 2>&1 &
  eval "pid_$level=$!"
done

# Apply release 1.1's patch to a copy of the sources and test it, then run the function checks of release 1.2, which is built
# from that copy, in the background. Release 1.1's ECO configurations read the same copy.
echo "ci: applying and testing release 1.1's patch, then lock, design and bench of release 1.2"
make eco1-source > build/ci/eco1_source.log 2>&1
record eco1_source $?
(
  make eco1-patch-test &&
    signoff run signoff/cem_tile_1p2.toml --only lock,design,bench -j 2 --out build/signoff/ci_cem_tile_1p2 &&
    signoff run signoff/cem_top_1p2.toml --only lock,design,bench -j 2 --out build/signoff/ci_cem_top_1p2
) > build/ci/release_1p2.log 2>&1 &
pid_eco1=$!

# Run the flow checks of the newest release in the foreground: the tile through global placement with its equivalence proof,
# its early sign-off and floorplan check, and the top placed on that tile's views with its own. Release 1.0's and 1.1's
# placements are left to make signoff, to keep the run near 20 minutes.
for target in tile-1p2-ci top-1p2-ci; do
  echo "ci: running make $target"
  make $target > build/ci/$target.log 2>&1
  record $target $?
done

# Collect the function checks.
for level in cem_top cem_tile; do
  eval "pid=\$pid_$level"
  wait "$pid"
  status=$?
  tail -n 12 build/ci/function_$level.log
  record function_$level $status
done

wait "$pid_eco1"
status=$?
tail -n 12 build/ci/release_1p2.log
record release_1p2 $status

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi
