#!/usr/bin/env bash
# Power check of the whole design

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/check_common.sh

name=check-power
scratch=${CHECK_SCRATCH:-build/checks/power}
seed=${CHECK_SEED:-1}
runs=(workload idle partial)
idle_limit=15
partial_limit=35
coverage_limit=95
lanes=8
started=$SECONDS

# Stop with the check's FAIL line.
fail() {
  echo "power: $*"
  echo "FAIL $name: $*"
  exit 1
}

# Copy a level's netlist and layout into the scratch folder, so that a rebuild under way cannot mix two databases.
# The layout is the DEF beside the netlist: final/NAME.def for final/NAME.v, placed.def for placed.odb.
take_level() {
  local level=$1 netlist=$2
  local def=${netlist%.*}.def
  test -s "$netlist" || fail "no $level netlist at '$netlist'"
  test -s "$def" || fail "no $level layout at $def"
  cp "$def" "$scratch/$level.def"
  prepare_netlist "$netlist" "$scratch/$level.v" || fail "cannot read a $level netlist from $netlist"
  echo "power: $level netlist $netlist, layout $def"
}

# Name the typical-corner parasitics of a level's sign-off run, where that run was made on this very layout.
# Print nothing where it was not, so that the parasitics are estimated from the placement instead.
signoff_spef() {
  local run=$1 level=$2
  [[ -s $run/parasitics/TT.spef ]] && cmp -s "$run/layout/final.def" "$scratch/$level.def" && echo "$run/parasitics/TT.spef"
  return 0
}

# Read a FIGURE line of a bench log.
figure() {
  awk -v key="$2" '$1 == "FIGURE" && $2 == key { value = $3 } END { if (value == "") exit 1; print value }' "$1"
}

# Check that a power table holds every run and scope, each with activity on most of its pins.
check_table() {
  local table=$1 rows=$2
  [[ -s $table ]] || return 1
  awk -F'\t' -v rows="$rows" -v limit=$coverage_limit '
    { count++; share = $9 ? 100.0 * $8 / $9 : 0 }
    share < limit { printf "power: %s %s: activity on %.1f%% of the pins, under %d%%\n", $1, $2, share, limit; bad = 1 }
    END { if (count != rows) { printf "power: %d rows, not %d\n", count, rows; bad = 1 }; exit bad }
  ' "$table"
}

rm -rf "$scratch"
mkdir -p "$scratch"
echo "power: runs ${runs[*]}, seed $seed, scratch $scratch"

# netlists and layouts
tile_netlist=${CHECK_TILE_NETLIST:-build/cem_tile/final/cem_tile.v}
top_netlist=${CHECK_TOP_NETLIST:-build/cem_top/final/cem_top.v}
take_level tile "$tile_netlist"
take_level top "$top_netlist"
top_stage=final
if [[ $top_netlist != */final/* ]]; then
  top_stage=placed
  echo "power: the top is not routed, so its placed netlist stands in, with parasitics estimated from placement"
fi
[[ $tile_netlist == */final/* ]] || fail "the tile netlist $tile_netlist is not the final one"

# parasitics
tile_spef=$(signoff_spef "${CHECK_TILE_RUN:-build/signoff/cem_tile}" tile)
top_spef=$(signoff_spef "${CHECK_TOP_RUN:-build/signoff/cem_top}" top)

echo "power: tile parasitics ${tile_spef:-estimated from placement, as no sign-off run was made on this layout}"
echo "power: top parasitics ${top_spef:-estimated from placement, as no sign-off run was made on this layout}"

# Copy the parasitics now, so that a sign-off run started later cannot swap them under the analysis.
for level in tile top; do
  spef_var=${level}_spef
  if [[ -n ${!spef_var} ]]; then
    cp "${!spef_var}" "$scratch/$level.spef" || fail "cannot copy ${!spef_var}"
    printf -v "$spef_var" '%s' "$scratch/$level.spef"
  fi
done

# files, with the bench and model of the release under check
sources=${CHECK_SOURCE:-.}
models=$(cell_models) || fail "the kit's cell models are missing under $FLOW_HOME/platforms/asap7/verilog/stdcell"
printf '%s\n' "$models" rtl/cem_pkg.sv rtl/models/fakeram7_64x256.sv rtl/models/fakeregfile_64x64.sv \
  "$scratch/tile.v" "$scratch/top.v" "$sources/model/cem_model_pkg.sv" "$sources/tb/cem_tb.sv" tests/power_window.sv > "$scratch/files.f"

# Run each bench run whole to find its steady-state window, then again to record the activity over that window alone.
# CHECK_POWER_ACTIVITY names the scratch folder of an earlier run whose activity is taken instead, for the self-test.
activity=()
reuse=${CHECK_POWER_ACTIVITY:-}
for run in "${runs[@]}"; do
  if [[ -n $reuse ]]; then
    test -s "$reuse/$run.saif" || fail "no activity of $run under $reuse"
    echo "power: $run activity taken from $reuse/$run.saif"
    activity+=("$run" "$reuse/$run.saif")
    grep -E "^$run " "$reuse/windows.txt" >> "$scratch/windows.txt" || fail "no window of $run under $reuse"
    continue
  fi
  echo "power: simulating +test=$run on the netlists"
  log=$scratch/$run.log
  $SIMULATE_ACTIVITY run "$scratch/files.f" cem_tb "$seed" "+test=$run" > "$log" 2>&1
  status=$?
  if ((status)) || ! grep -q '^BENCH PASS' "$log"; then
    tail -n 3 "$log" | sed 's/^/  /'
    fail "the bench run $run does not pass on the netlists (exit $status, log $log)"
  fi
  from=$(figure "$log" load_start_ns) || fail "the bench run $run prints no load_start_ns (log $log)"
  to=$(figure "$log" load_end_ns) || fail "the bench run $run prints no load_end_ns (log $log)"
  echo "power: $run passes, window $from to $to ns"
  echo "$run $from $to" >> "$scratch/windows.txt"

  saif=$scratch/$run.saif
  $SIMULATE_ACTIVITY record "$scratch/files.f" "cem_tb power_window" "$seed" cem_tb.dut "$((from * 1000))" "$saif" \
    "+test=$run" "+activity_to_ns=$to" > "$scratch/${run}_activity.log" 2>&1
  status=$?
  grep -q 'power: activity window closed' "$scratch/${run}_activity.log" && [[ -s $saif ]] \
    || fail "no activity recorded for $run (exit $status, log $scratch/${run}_activity.log)"
  activity+=("$run" "$saif")
done

# Compute both levels' power at the typical corner, the tiles' in three sessions beside the top's, each on one thread.
echo "power: standard-cell power of the tile in its $lanes places and of the top's own cells"
jobs=()
for group in "0 1 2" "3 4 5" "6 7"; do
  part=tile_${group// /}
  scopes=$(for lane in $group; do echo "cem_tb/dut/u_tile_$lane"; done)
  POWER_LEVEL=tile POWER_DEF=$scratch/tile.def POWER_SPEF=$tile_spef POWER_ACTIVITY="${activity[*]}" POWER_SCOPES="$scopes" \
    POWER_OUT=$scratch/$part.tsv openroad -no_init -threads 1 -exit scripts/check_power.tcl > "$scratch/$part.log" 2>&1 &
  jobs+=("$part:$!")
done
POWER_LEVEL=top POWER_DEF=$scratch/top.def POWER_SPEF=$top_spef POWER_ACTIVITY="${activity[*]}" POWER_SCOPES=cem_tb/dut \
  POWER_OUT=$scratch/top_power.tsv openroad -no_init -threads 1 -exit scripts/check_power.tcl > "$scratch/top_power.log" 2>&1 &
jobs+=("top_power:$!")
failed=()
for job in "${jobs[@]}"; do
  wait "${job#*:}" || failed+=("${job%:*}")
done
grep -h '^power: ' "$scratch"/tile_*.log "$scratch/top_power.log"
((${#failed[@]} == 0)) || fail "the power analysis of ${failed[*]} did not finish (logs in $scratch)"
cat "$scratch"/tile_[0-9]*.tsv > "$scratch/tile_power.tsv"
check_table "$scratch/tile_power.tsv" $((${#runs[@]} * lanes)) || fail "the tile's power table is incomplete or lacks activity ($scratch/tile_power.tsv)"
check_table "$scratch/top_power.tsv" ${#runs[@]} || fail "the top's power table is incomplete or lacks activity ($scratch/top_power.tsv)"

# Sum the levels and judge both ratios on the whole design.
report=$scratch/power.txt
awk -F'\t' -v idle_limit=$idle_limit -v partial_limit=$partial_limit -v top_stage=$top_stage \
  -v tile_parasitics="${tile_spef:-estimated}" -v top_parasitics="${top_spef:-estimated}" \
  -v windows="$(awk '{ printf "%s%s %s to %s ns", (NR > 1 ? ", " : ""), $1, $2, $3 }' "$scratch/windows.txt")" '
  FNR == 1 { file++ }
  file == 1 { tile[$1] += $3 }
  file == 2 { top[$1] += $3 }
  END {
    printf "# Standard-cell power at the typical corner over each bench run'"'"'s steady-state window, in mW\n"
    printf "# tile: final netlist, parasitics %s; top: %s netlist, parasitics %s\n", tile_parasitics, top_stage, top_parasitics
    printf "# windows: %s\n", windows
    printf "%-12s %10s %10s %10s\n", "run", "tiles", "top", "design"
    split("workload idle partial", order, " ")
    for (i = 1; i <= 3; i++) {
      run = order[i]
      printf "%-12s %10.3f %10.3f %10.3f\n", run, tile[run], top[run], tile[run] + top[run]
    }
    for (i = 2; i <= 3; i++) {
      run = order[i]
      limit = run == "idle" ? idle_limit : partial_limit
      printf "%-12s %9.1f%% %9.1f%% %9.1f%%  limit %d%% of full load\n", run "/full", \
        100 * tile[run] / tile["workload"], 100 * top[run] / top["workload"], \
        100 * (tile[run] + top[run]) / (tile["workload"] + top["workload"]), limit
    }
  }
' "$scratch/tile_power.tsv" "$scratch/top_power.tsv" > "$report"
sed 's/^/power: /' "$report"

read -r full idle partial < <(awk '$1 == "workload" { f = $4 } $1 == "idle" { i = $4 } $1 == "partial" { p = $4 } END { print f, i, p }' "$report")
elapsed=$((SECONDS - started))
verdict=$(awk -v full="$full" -v idle="$idle" -v partial="$partial" -v idle_limit=$idle_limit -v partial_limit=$partial_limit '
  BEGIN {
    if (full <= 0) { print "no full-load power"; exit }
    idle_share = 100 * idle / full
    partial_share = 100 * partial / full
    text = sprintf("full load %.2f mW, idle %.2f mW (%.1f%%, limit %d%%), partial %.2f mW (%.1f%%, limit %d%%)", \
      full, idle, idle_share, idle_limit, partial, partial_share, partial_limit)
    misses = ""
    if (idle_share > idle_limit) misses = "idle"
    if (partial_share > partial_limit) misses = misses (misses == "" ? "" : " and ") "partial load"
    if (misses != "") text = misses " over " (misses ~ / and / ? "their limits" : "its limit") ": " text
    print text
  }')
summary="$verdict, top $top_stage, ${elapsed} s"
if [[ $verdict == *" over "* || $verdict == "no full-load power" ]]; then
  fail "$summary"
fi
echo "PASS $name: $summary"
