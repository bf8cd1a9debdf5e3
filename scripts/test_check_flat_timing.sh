#!/usr/bin/env bash
# Flat timing check self-test

set -uo pipefail
cd "$(dirname "$0")/.."

name=check-flat-timing-selftest
scratch=${CHECK_SCRATCH:-build/checks/flat_timing_selftest}
rm -rf "$scratch"
mkdir -p "$scratch/constraints"

# Tighten the core clock of the functional mode from 941 ps to 700 ps in a copy of the constraints.
cp constraints/cem_top.*.sdc "$scratch/constraints/"
awk '/^create_clock -name clk_core -period 941 / { sub(/-period 941/, "-period 700"); tightened = 1 } { print } END { exit !tightened }' \
  constraints/cem_top.func.sdc > "$scratch/constraints/cem_top.func.sdc" || { echo "FAIL $name: could not tighten the copy"; exit 1; }

cases=(
  "unrouted|the top's final netlist missing|CHECK_TOP_NETLIST=$scratch/unrouted/final/cem_top.v|^flat: top not routed|^FAIL check-flat-timing: top not routed"
  "tight|clk_core tightened to 700 ps|CHECK_CONSTRAINTS=$scratch/constraints|^flat: func slow setup worst slack -[0-9]|^FAIL check-flat-timing: negative slack in func slow setup"
)

failures=0
for case in "${cases[@]}"; do
  IFS='|' read -r label description setting expected verdict <<< "$case"

  # Expect the check to fail, and for this reason.
  echo "self-test: $description"
  log=$scratch/$label.log
  status=0
  env "$setting" CHECK_SCRATCH="$scratch/$label" scripts/check_flat_timing.sh > "$log" 2>&1 || status=$?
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
echo "PASS $name: ${#cases[@]} bad inputs fail as expected"
