#!/usr/bin/env bash
# Lane latency check of the top

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/check_common.sh

name=check-latency
scratch=${CHECK_SCRATCH:-build/checks/latency}
seed=${CHECK_SEED:-1}
lanes=8
limit=9
started=$SECONDS

# Stop with the check's FAIL line.
fail() {
  echo "latency: $*"
  echo "FAIL $name: $*"
  exit 1
}

rm -rf "$scratch"
mkdir -p "$scratch"

# Measure on the RTL, unless a report is given to judge.
report=${CHECK_LATENCY_REPORT:-}
if [[ -z $report ]]; then
  [[ -n ${CHECK_RTL:-} ]] || fail "no RTL files given"
  for file in $CHECK_RTL; do
    test -s "$file" || fail "cannot read $file"
  done
  models=$(cell_models) || fail "the kit's cell models are missing under $FLOW_HOME/platforms/asap7/verilog/stdcell"
  printf '%s\n' "$models" $CHECK_RTL rtl/models/fakeram7_64x256.sv rtl/models/fakeregfile_64x64.sv tests/latency_tb.sv \
    > "$scratch/rtl.f"

  # Send one word on each lane alone, then on all lanes at once, and count the edges to the output register.
  echo "latency: simulating the RTL, seed $seed"
  log=$scratch/simulation.log
  $SIMULATE rtl "$scratch/rtl.f" latency_tb "$seed" 2>&1 | tee "$log" | grep --line-buffered -E 'latency: |^LATENCY '
  status=${PIPESTATUS[0]}
  ((status == 0)) || fail "the simulation exits $status (log $log)"
  grep -q 'latency: done' "$log" || fail "the simulation did not finish (log $log)"
  report=$scratch/latency.txt
  {
    printf 'lane\tprobe\tvalid_edges\tcode_edges\n'
    awk '$1 == "LATENCY" { printf "%s\t%s\t%s\t%s\n", $3, $4, $6, $8 }' "$log"
  } > "$report"
fi
test -s "$report" || fail "no latency report at $report"
echo "latency: judging $report against the limit of $limit cycles"

# Every lane needs both probes, with valid and codes seen at the same edge, one figure on all lanes, and no more than the limit.
awk -F'\t' -v lanes=$lanes -v limit=$limit '
  NR == 1 { next }
  {
    rows++
    seen[$1 "," $2] = 1
    if ($3 < 0 || $4 < 0) { printf "latency: lane %s %s shows no output\n", $1, $2; bad = 1; next }
    if ($3 != $4) { printf "latency: lane %s %s has valid after %s edges and codes after %s\n", $1, $2, $3, $4; bad = 1 }
    count[$3]++
    row[rows] = $0
  }
  END {
    for (lane = 0; lane < lanes; lane++)
      for (probe = 1; probe <= 2; probe++) {
        name = probe == 1 ? "alone" : "together"
        if (!((lane "," name) in seen)) { printf "latency: lane %d has no %s probe\n", lane, name; bad = 1 }
      }
    best = -1
    for (value in count)
      if (best < 0 || count[value] > count[best]) best = value + 0
    for (index_row = 1; index_row <= rows; index_row++) {
      split(row[index_row], field, "\t")
      if (field[3] != best) { printf "latency: lane %s %s takes %s edges, the other lanes %s\n", field[1], field[2], field[3], best; bad = 1 }
    }
    if (best > limit) { printf "latency: %s edges, over the limit of %d\n", best, limit; bad = 1 }
    if (best >= 0) printf "latency: %d of %d probes take %s edges\n", count[best], rows, best
    exit bad
  }
' "$report"
status=$?
elapsed=$((SECONDS - started))
((status == 0)) || fail "the lanes differ, a lane is missing or the latency is over $limit cycles ($report)"
value=$(awk -F'\t' 'NR == 2 { print $3 }' "$report")
echo "PASS $name: $value cycles on all $lanes lanes, alone and together, limit $limit, ${elapsed} s"
