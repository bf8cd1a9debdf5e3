#!/usr/bin/env bash
# Flat timing check self-test

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/check_common.sh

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

# Bad spare lists: a line that does not parse, and, with a level's own list, that list without one of its cells (a used one
# where the level has one), and the tile's list with every cell set used, whose outputs then count as drivers without parasitics.
printf 'name\tmaster\tx_um\ty_um\torientation\tuse\nspare_0_inv_0\tINVx1_ASAP7_75t_R\t1.000\t2.000\tN\tspent\n' > "$scratch/unparsed.txt"
cases+=(
  "unparsed|a top spare list with the use spent|CHECK_TOP_SPARES=$scratch/unparsed.txt|^flat: line 2 of .* has the use \"spent\", neither free nor used|^FAIL check-flat-timing: line 2 of"
)
spare_level=
[[ -n ${CHECK_TILE_SPARES:-} ]] && spare_level=tile
[[ -n ${CHECK_TOP_SPARES:-} ]] && spare_level=top
if [[ -n $spare_level ]]; then
  variable=CHECK_${spare_level^^}_SPARES
  left=$(spare_list_first "${!variable}" used '')
  [[ -n $left ]] || left=$(spare_list_first "${!variable}" free '')
  [[ -n $left ]] && spare_list_without "${!variable}" "$left" "$scratch/left_out.txt" ||
    { echo "FAIL $name: cannot leave a cell out of a copy of ${!variable}"; exit 1; }
  cases+=(
    "left_out|the $spare_level's spare list without $left|$variable=$scratch/left_out.txt|^flat: $left of .* is not in the spare list|^FAIL check-flat-timing: $left of"
  )
else
  echo "self-test: no spare list in CHECK_TILE_SPARES or CHECK_TOP_SPARES, so no list leaves a cell out"
fi
if [[ -n ${CHECK_TILE_SPARES:-} ]]; then
  spare_list_marked "$CHECK_TILE_SPARES" '*' used "$scratch/all_used.txt" || { echo "FAIL $name: cannot copy $CHECK_TILE_SPARES"; exit 1; }
  cases+=(
    "all_used|every tile spare cell set used|CHECK_TILE_SPARES=$scratch/all_used.txt|^flat: [0-9]+ drivers without parasitics in mode func \\([1-9][0-9]* of them used spare cells\\)|^FAIL check-flat-timing: [0-9]+ used spare cells drive nets without parasitics in mode func"
  )
else
  echo "self-test: no spare list in CHECK_TILE_SPARES, so no used spare cell goes without parasitics"
fi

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
