#!/usr/bin/env bash
# Lane latency check self-test

set -uo pipefail
cd "$(dirname "$0")/.."

name=check-latency-selftest
scratch=${CHECK_SCRATCH:-build/checks/latency_selftest}
rm -rf "$scratch"
mkdir -p "$scratch"

# Add edges to every figure of one lane in a latency report.
shift_lane() {
  awk -F'\t' -v OFS='\t' -v lane="$1" -v edges="$2" 'NR > 1 && $1 == lane { $3 += edges; $4 += edges } { print }' "$3" > "$4"
}

# Put one figure on every lane.
set_all() {
  awk -F'\t' -v OFS='\t' -v edges="$1" 'NR > 1 { $3 = edges; $4 = edges } { print }' "$2" > "$3"
}

# The RTL as it stands must pass first, and its report serves every case.
echo "self-test: running the check on the RTL"
if ! CHECK_SCRATCH=$scratch/good scripts/check_latency.sh > "$scratch/good.log" 2>&1; then
  tail -n 3 "$scratch/good.log"
  echo "FAIL $name: the RTL fails (log $scratch/good.log)"
  exit 1
fi
good=$scratch/good/latency.txt
echo "self-test: the RTL passes with $(awk -F'\t' 'NR == 2 { print $3 }' "$good") cycles"

cases=(
  "lane_off|lane 5 one edge later than the others|shift_lane 5 1|^latency: lane 5 alone takes [0-9]+ edges, the other lanes"
  "over_limit|every lane at 10 edges|set_all 10|^latency: 10 edges, over the limit of 9"
)

failures=0
for case in "${cases[@]}"; do
  IFS='|' read -r label description damage expected <<< "$case"
  bad=$scratch/$label.txt
  read -r -a words <<< "$damage"
  if ! "${words[@]}" "$good" "$bad"; then
    echo "self-test: FAIL, could not damage the copy: $description"
    failures=$((failures + 1))
    continue
  fi

  # Expect the check to fail on the damaged figure.
  log=$scratch/$label.log
  status=0
  CHECK_LATENCY_REPORT=$bad CHECK_SCRATCH=$scratch/$label scripts/check_latency.sh > "$log" 2>&1 || status=$?
  if ((status)) && grep -qE "$expected" "$log" && grep -q "^FAIL check-latency: " "$log"; then
    echo "self-test: pass, $description: the check exits $status with"
    grep -E "^latency: (lane|[0-9]+ edges)|^FAIL " "$log" | head -4 | sed 's/^/  /'
  else
    echo "self-test: FAIL, $description: the check exits $status without the expected failure (log $log)"
    failures=$((failures + 1))
  fi
done

if ((failures)); then
  echo "FAIL $name: $failures of ${#cases[@]} cases"
  exit 1
fi
echo "PASS $name: ${#cases[@]} damaged reports fail as expected"
