#!/usr/bin/env bash
# Power check self-test

set -uo pipefail
cd "$(dirname "$0")/.."

name=check-power-selftest
scratch=${CHECK_SCRATCH:-build/checks/power_selftest}
good=${CHECK_POWER_GOOD:-build/checks/power}
rm -rf "$scratch"
mkdir -p "$scratch"

# The bad activity is made from that of the latest check run, which must be there.
for run in workload idle partial; do
  test -s "$good/$run.saif" || { echo "FAIL $name: no activity of $run under $good; run the power check first"; exit 1; }
done
test -s "$good/windows.txt" || { echo "FAIL $name: no windows under $good; run the power check first"; exit 1; }

# Take the full-load activity for the idle run too.
idle_from_workload() {
  mkdir -p "$1"
  cp "$good/workload.saif" "$1/idle.saif"
  ln -sf "$(realpath "$good/workload.saif")" "$1/workload.saif"
  ln -sf "$(realpath "$good/partial.saif")" "$1/partial.saif"
  cp "$good/windows.txt" "$1/windows.txt"
}

# Rename the tile instances in the activity, so that none matches the design.
renamed_tiles() {
  mkdir -p "$1"
  for run in workload idle partial; do
    sed 's/^(INSTANCE u_tile_/(INSTANCE u_lane_/' "$good/$run.saif" > "$1/$run.saif"
  done
  cp "$good/windows.txt" "$1/windows.txt"
}

cases=(
  "idle_full;idle activity taken from the full-load run;idle_from_workload;^power: idle/full +[0-9.]+% +[0-9.]+% +(99\.[0-9]|100\.[0-9])%;^FAIL check-power: idle (and partial load )?over (its limit|their limits)"
  "renamed;tile instances renamed in the activity;renamed_tiles;^power: workload: no activity for cem_tb/dut/u_tile_0;^FAIL check-power: the power analysis of tile_"
)

failures=0
for case in "${cases[@]}"; do
  IFS=';' read -r label description damage expected verdict <<< "$case"
  echo "self-test: $description"
  if ! $damage "$scratch/$label/activity"; then
    echo "self-test: FAIL, could not make the bad activity: $description"
    failures=$((failures + 1))
    continue
  fi

  # Expect the check to fail, and for this reason.
  log=$scratch/$label.log
  status=0
  CHECK_POWER_ACTIVITY=$scratch/$label/activity CHECK_SCRATCH=$scratch/$label/check scripts/check_power.sh > "$log" 2>&1 || status=$?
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
