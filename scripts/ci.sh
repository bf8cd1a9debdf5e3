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

# Apply release 1.1's patch to a copy of the sources, test it, and run the function checks of its ECO on the copy in the background.
echo "ci: applying and testing release 1.1's patch, then lock, design and bench of its ECO"
(
  make eco1-source eco1-patch-test &&
    signoff run signoff/cem_tile_eco1.toml --only lock,design,bench -j 2 --out build/signoff/ci_cem_tile_eco1 &&
    signoff run signoff/cem_top_eco1.toml --only lock,design,bench -j 2 --out build/signoff/ci_cem_top_eco1
) > build/ci/eco1.log 2>&1 &
pid_eco1=$!

# Run the flow checks in the foreground.
for target in tile-ci top-ci; do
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
tail -n 12 build/ci/eco1.log
record eco1 $status

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi
