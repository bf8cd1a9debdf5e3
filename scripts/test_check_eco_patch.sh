#!/usr/bin/env bash
# ECO patch check self-test

set -uo pipefail
cd "$(dirname "$0")/.."

name=check-eco-patch-selftest
scratch=${CHECK_SCRATCH:-build/eco1/patch_test_selftest}
patch_file=${CHECK_PATCH:-eco/cem_eco1.patch}
copy=${CHECK_COPY:-build/eco1/src}
export CHECK_BASE=${CHECK_BASE:-.}
rm -rf "$scratch"
mkdir -p "$scratch"
failures=0

# Run the check on one bad input and expect its failure line.
expect_failure() {
  local label=$1 expected=$2
  shift 2
  local log=$scratch/$label.log
  local status=0
  env "$@" CHECK_SCRATCH="$scratch/$label" scripts/check_eco_patch.sh > "$log" 2>&1 || status=$?
  if ((status)) && grep -qE "$expected" "$log"; then
    echo "self-test: pass, $label: the check exits $status with"
    grep -E "$expected" "$log" | sed 's/^/  /'
  else
    echo "self-test: FAIL, $label: the check exits $status without the expected failure (log $log)"
    failures=$((failures + 1))
  fi
}

# Edit the build's copy outside the patch.
echo "self-test: a copy edited outside the patch"
cp -r "$copy" "$scratch/edited_copy"
echo "// stray edit" >> "$scratch/edited_copy/rtl/cem_tile.sv"
expect_failure edited_copy "^FAIL check-eco-patch: the build's copy .*/rtl differs" CHECK_COPY="$scratch/edited_copy"

# Move the patch's context, as an edit of the sources would.
echo "self-test: a patch whose context is not in the sources"
sed -E '0,/^ /s/^ (.*)$/ \1 moved/' "$patch_file" > "$scratch/moved.patch"
expect_failure moved_context "^FAIL check-eco-patch: .* does not apply to the sources" CHECK_PATCH="$scratch/moved.patch"

if ((failures)); then
  echo "FAIL $name: $failures of 2 cases"
  exit 1
fi
echo "PASS $name: both bad inputs fail as expected"
