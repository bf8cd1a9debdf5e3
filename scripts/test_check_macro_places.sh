#!/usr/bin/env bash
# Memory place check self-test

set -uo pipefail
cd "$(dirname "$0")/.."

name=check-macro-places-selftest
scratch=${CHECK_SCRATCH:-build/checks/macro_places_selftest}
reference=${CHECK_REFERENCE_DEF:-build/cem_top_eco1/final/cem_top.def}
rm -rf "$scratch"
mkdir -p "$scratch"
test -s "$reference" || { echo "FAIL $name: no reference layout at $reference"; exit 1; }

# Move one history memory a row north in a copy of the reference.
move_memory() {
  awk '$1 == "-" && $2 == "u_hist_3.u_macro" && !done { $8 = $8 + 270; done = 1 } { print } END { exit !done }' "$1" > "$2"
}

# Turn one profile memory in a copy of the reference.
turn_memory() {
  awk '$1 == "-" && $2 == "u_prof_1.u_macro" && !done { $10 = ($10 == "N" ? "S" : "N"); done = 1 } { print } END { exit !done }' "$1" > "$2"
}

failures=0
for case in "move_memory|a history memory moved a row" "turn_memory|a profile memory turned"; do
  IFS='|' read -r damage description <<< "$case"
  bad=$scratch/$damage.def
  echo "self-test: $description"
  if ! $damage "$reference" "$bad"; then
    echo "self-test: FAIL, could not damage the copy: $description"
    failures=$((failures + 1))
    continue
  fi
  output=$(CHECK_SCRATCH=$scratch/$damage CHECK_REFERENCE_DEF=$reference CHECK_TOP_DEF=$bad scripts/check_macro_places.sh 2>&1)
  if grep -q '^FAIL check-macro-places: the memories differ' <<< "$output"; then
    echo "self-test: the check failed, as it must"
  else
    echo "self-test: FAIL, the check did not fail on $description"
    failures=$((failures + 1))
  fi
done

# The reference against itself passes.
echo "self-test: the reference against itself"
if CHECK_SCRATCH=$scratch/same CHECK_REFERENCE_DEF=$reference CHECK_TOP_DEF=$reference scripts/check_macro_places.sh | grep -q '^PASS check-macro-places'; then
  echo "self-test: the check passed, as it must"
else
  echo "self-test: FAIL, the check did not pass on the reference itself"
  failures=$((failures + 1))
fi

((failures == 0)) || { echo "FAIL $name: $failures cases went wrong"; exit 1; }
echo "PASS $name: a moved and a turned memory fail, the reference passes"
