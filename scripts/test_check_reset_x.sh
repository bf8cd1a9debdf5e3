#!/usr/bin/env bash
# Reset X check self-test

set -uo pipefail
cd "$(dirname "$0")/.."

name=check-reset-x-selftest
scratch=${CHECK_SCRATCH:-build/checks/reset_x_selftest}
rm -rf "$scratch"
mkdir -p "$scratch"
[[ -n ${CHECK_RTL:-} ]] || { echo "FAIL $name: no RTL files given"; exit 1; }

# Copy the RTL into a case's folder with one line replaced, and list the copies.
damage_rtl() {
  local folder=$1 file=$2 from=$3 to=$4
  mkdir -p "$folder/rtl"
  local copies=()
  for source in $CHECK_RTL; do
    cp "$source" "$folder/rtl/"
    copies+=("$folder/rtl/$(basename "$source")")
  done
  FROM=$from TO=$to awk '
    !done && index($0, ENVIRON["FROM"]) { sub(/[^ ].*/, ENVIRON["TO"]); done = 1 }
    { print }
    END { exit !done }
  ' "$file" > "$folder/rtl/$(basename "$file")" || return 1
  echo "${copies[*]}"
}

# The RTL as it stands must pass first.
echo "self-test: running the check on the RTL"
if ! CHECK_RESET_STAGES=rtl CHECK_SCRATCH=$scratch/good scripts/check_reset_x.sh > "$scratch/good.log" 2>&1; then
  tail -n 3 "$scratch/good.log"
  echo "FAIL $name: the RTL fails (log $scratch/good.log)"
  exit 1
fi
echo "self-test: the RTL passes"

cases=(
  "scan_out|the top's own scan outputs tied to X|rtl/cem_top.sv|assign scan_out[TOP_CHAINS-1:TILE_SCAN_BITS] = '0;|assign scan_out[TOP_CHAINS-1:TILE_SCAN_BITS] = 'x;|^reset_x: scan_out unknown in [1-9]"
  "ring_out|ring_out's reset taken out|rtl/cem_ring.sv|ring_out <= 1'b0;|ring_out <= ring_out;|^reset_x: ring_out unknown in [1-9]"
)

failures=0
for case in "${cases[@]}"; do
  IFS='|' read -r label description file from to expected <<< "$case"
  if ! files=$(damage_rtl "$scratch/$label" "$file" "$from" "$to"); then
    echo "self-test: FAIL, could not damage the copy: $description"
    failures=$((failures + 1))
    continue
  fi

  # Expect the check to fail on the damaged output.
  log=$scratch/$label.log
  status=0
  CHECK_RTL=$files CHECK_RESET_STAGES=rtl CHECK_SCRATCH=$scratch/$label/check scripts/check_reset_x.sh > "$log" 2>&1 || status=$?
  if ((status)) && grep -qE "$expected" "$log" && grep -q "^FAIL check-reset-x: a control output is unknown" "$log"; then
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
