#!/usr/bin/env bash
# Hand-off power figures and activity

set -uo pipefail
cd "$(dirname "$0")/.."

name=handoff-power
handoff=${HANDOFF_DIR:-build/handoff}
scratch=${CHECK_SCRATCH:-build/handoff_work/power}
seed=${CHECK_SEED:-1}
runs=(workload idle partial)
lanes=8
started=$SECONDS

# Stop with the target's FAIL line.
fail() {
  echo "handoff power: $*"
  echo "FAIL $name: $*"
  exit 1
}

# Run the power check into a scratch folder of the hand-off's own. A ratio over its limit fails the check but leaves its
# tables, so the figures are copied first and the check's verdict is passed on at the end.
# HANDOFF_POWER_FROM names the folder of a finished run of the check to take instead, whose verdict is not known here.
if [[ -n ${HANDOFF_POWER_FROM:-} ]]; then
  scratch=$HANDOFF_POWER_FROM
  check_status=0
  echo "handoff power: taking the finished power check in $scratch"
else
  echo "handoff power: running the power check into $scratch"
  CHECK_SCRATCH=$scratch scripts/check_power.sh
  check_status=$?
fi
for file in power.txt windows.txt tile_power.tsv top_power.tsv; do
  test -s "$scratch/$file" || fail "the power check left no $scratch/$file (exit $check_status)"
done
for run in "${runs[@]}"; do
  test -s "$scratch/$run.saif" || fail "the power check left no activity of $run in $scratch"
done

tile_out=$handoff/cem_tile/power
top_out=$handoff/cem_top/power
rm -rf "$tile_out" "$top_out"
mkdir -p "$tile_out" "$top_out"
parasitics=$(sed -n 2p "$scratch/power.txt" | sed 's/^# //')

# Split each run's activity into one file per tile, keeping the path cem_tb/dut/u_tile_N above the tile's nets.
for run in "${runs[@]}"; do
  cp -p "$scratch/$run.saif" "$top_out/$run.saif"
  awk -v out="$tile_out/$run" -v lanes=$lanes '
    function depth_change(text,   copy, opens) {
      copy = text
      opens = gsub(/\(/, "", copy)
      return opens - gsub(/\)/, "", copy)
    }
    !inside {
      header = header $0 "\n"
      depth += depth_change($0)
      if ($0 ~ /^\(INSTANCE dut$/) { inside = 1; base = depth }
      next
    }
    !file && depth == base && match($0, /^\(INSTANCE u_tile_[0-9]+$/) {
      file = out ".lane" substr($0, 18) ".saif"
      printf "%s", header > file
      found++
    }
    file { print > file }
    { depth += depth_change($0) }
    file && depth == base {
      print ")\n)\n)" > file
      close(file)
      file = ""
    }
    END { if (found != lanes) { printf "handoff power: %d tiles in the activity, not %d\n", found, lanes; exit 1 } }
  ' "$scratch/$run.saif" || fail "cannot split the activity of $run into tiles"
  echo "handoff power: $run activity in $top_out/$run.saif and $tile_out/$run.lane[0-$((lanes - 1))].saif"
done

# Write each run's report for both levels from the check's tables.
for run in "${runs[@]}"; do
  read -r from to < <(awk -v run="$run" '$1 == run { print $2, $3 }' "$scratch/windows.txt")
  [[ -n ${to:-} ]] || fail "no window of $run in $scratch/windows.txt"
  {
    echo "# cem_tile standard-cell power, bench run +test=$run (seed $seed), TT corner (0.70 V, 25 C), in mW"
    echo "# window $from to $to ns; activity of lane N in $run.laneN.saif under cem_tb/dut/u_tile_N"
    echo "# $parasitics"
    awk -F'\t' -v run="$run" -v lanes=$lanes '
      BEGIN { printf "%-6s %9s %9s %9s %9s %7s %9s\n", "lane", "total", "internal", "switching", "leakage", "cells", "activity" }
      $1 == run {
        lane = $2
        sub(/.*u_tile_/, "", lane)
        printf "%-6s %9.3f %9.3f %9.3f %9.4f %7d %8.1f%%\n", lane, $3, $4, $5, $6, $7, 100 * $8 / $9
        for (i = 3; i <= 6; i++) sum[i] += $i
        rows++
      }
      END {
        if (rows != lanes) exit 1
        printf "%-6s %9.3f %9.3f %9.3f %9.4f\n", "all", sum[3], sum[4], sum[5], sum[6]
      }
    ' "$scratch/tile_power.tsv" || fail "the tile table lacks lanes of $run"
  } > "$tile_out/$run.txt"
  {
    echo "# cem_top standard-cell power, bench run +test=$run (seed $seed), TT corner (0.70 V, 25 C), in mW"
    echo "# window $from to $to ns; activity in $run.saif under cem_tb/dut; memories left out"
    echo "# $parasitics"
    awk -F'\t' -v run="$run" '
      BEGIN { printf "%-10s %9s %9s %9s %9s %7s %9s\n", "cells", "total", "internal", "switching", "leakage", "count", "activity" }
      FNR == 1 { file++ }
      file == 1 && $1 == run { for (i = 3; i <= 6; i++) tiles[i] += $i }
      file == 2 && $1 == run {
        printf "%-10s %9.3f %9.3f %9.3f %9.4f %7d %8.1f%%\n", "top", $3, $4, $5, $6, $7, 100 * $8 / $9
        for (i = 3; i <= 6; i++) own[i] = $i
        found = 1
      }
      END {
        if (!found) exit 1
        printf "%-10s %9.3f %9.3f %9.3f %9.4f\n", "tiles", tiles[3], tiles[4], tiles[5], tiles[6]
        printf "%-10s %9.3f %9.3f %9.3f %9.4f\n", "design", tiles[3] + own[3], tiles[4] + own[4], tiles[5] + own[5], tiles[6] + own[6]
      }
    ' "$scratch/tile_power.tsv" "$scratch/top_power.tsv" || fail "the top table lacks $run"
  } > "$top_out/$run.txt"
done
cp -p "$scratch/power.txt" "$top_out/summary.txt"
sed 's/^/handoff power: /' "$top_out/summary.txt"

if ((check_status)); then
  echo "FAIL $name: the power check failed (exit $check_status); its figures are in $top_out all the same"
  exit 1
fi
echo "PASS $name: activity and reports of ${#runs[*]} runs from $scratch in $tile_out and $top_out, $((SECONDS - started)) s"
