#!/usr/bin/env bash
# Scan shift check self-test

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/check_common.sh

usage="usage: scripts/test_check_scan.sh tile|top"
level=${1:-}
if [[ $level != tile && $level != top ]]; then
  echo "$usage"
  echo "FAIL check-scan-selftest: no level"
  exit 1
fi
name=check-scan-$level-selftest
scratch=${CHECK_SCRATCH:-build/checks/scan_${level}_selftest}
rm -rf "$scratch"
mkdir -p "$scratch"

# Cut the scan input of one instance, leaving it unconnected.
cut_scan_input() {
  INSTANCE="\\$1 " awk '
    index($0, ENVIRON["INSTANCE"]) { inside = 1 }
    inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI()"); inside = 0; cut = 1 }
    { print }
    END { exit !cut }
  ' "$2" > "$3"
}

# Swap the names of two instances, so that each stands where the report expects the other.
swap_instances() {
  FIRST=" \\$1 " SECOND=" \\$2 " awk '
    function swap(line, from, to,   at) {
      at = index(line, from)
      return at ? substr(line, 1, at - 1) to substr(line, at + length(from)) : line
    }
    {
      if (index($0, ENVIRON["FIRST"])) { $0 = swap($0, ENVIRON["FIRST"], ENVIRON["SECOND"]); swapped++ }
      else if (index($0, ENVIRON["SECOND"])) { $0 = swap($0, ENVIRON["SECOND"], ENVIRON["FIRST"]); swapped++ }
      print
    }
    END { exit swapped != 2 }
  ' "$3" > "$4"
}

# Swap scan inputs 1 and 2 of one tile instance, whose chains are of equal length.
swap_tile_inputs() {
  awk -v tile="$1" '
    $1 == "cem_tile" && $2 == tile { inside = 1 }
    inside && /\.scan_in\(\{/ { print; getline second; getline third; print third; print second; inside = 0; swapped = 1; next }
    { print }
    END { exit !swapped }
  ' "$2" > "$3"
}

# Name the flop at a position of a chain in the tile report.
flop_at() {
  awk -F'\t' -v chain="$1" -v position="$2" '$1 == chain && $2 == position { name = $4; gsub(/\\/, "", name); print name }' \
    "${CHECK_TILE_CHAINS:-build/cem_tile/scan_chains.txt}"
}

# The good netlist must pass first, and its copy serves every case.
echo "self-test: running the check on the good netlist"
if ! CHECK_SCRATCH=$scratch/good scripts/check_scan.sh "$level" > "$scratch/good.log" 2>&1; then
  tail -n 3 "$scratch/good.log"
  echo "FAIL $name: the good netlist fails (log $scratch/good.log)"
  exit 1
fi
good=$scratch/good/netlist.v
echo "self-test: the good netlist passes"

if [[ $level == tile ]]; then
  cut_flop=$(flop_at 2 500)
  first=$(flop_at 1 300)
  second=$(flop_at 1 301)
  cases=(
    "cut|chain 2 cut at position 500 ($cut_flop)|cut_scan_input $cut_flop|^scan: chain 2 .*: (BROKEN|MISCOUNTED)"
    "swap|flops at positions 300 and 301 of chain 1 swapped|swap_instances $first $second|^scan: chain 1 .*: BROKEN, flops differ"
  )
else
  ring_flop=$(grep -oE '^ +SDFH[A-Za-z0-9]*_ASAP7_75t_R \\u_ring\.command_data\[100\][^ ]* ' "$good" | awk '{ print substr($2, 2) }')
  cases=(
    "cut|ring chain cut at $ring_flop|cut_scan_input $ring_flop|^scan: chain 33 .*: (BROKEN|MISCOUNTED)"
    "swap|scan inputs 1 and 2 of u_tile_3 swapped|swap_tile_inputs u_tile_3|^scan: chain 1[34] .*: BROKEN"
  )
fi

failures=0
for case in "${cases[@]}"; do
  IFS='|' read -r label description damage expected <<< "$case"
  bad=$scratch/$label.v
  read -r -a words <<< "$damage"
  if ! "${words[@]}" "$good" "$bad"; then
    echo "self-test: FAIL, could not damage the copy: $description"
    failures=$((failures + 1))
    continue
  fi

  # Expect the check to fail, and on the damaged chain.
  log=$scratch/$label.log
  status=0
  CHECK_NETLIST=$bad CHECK_SCRATCH=$scratch/$label scripts/check_scan.sh "$level" > "$log" 2>&1 || status=$?
  if ((status)) && grep -qE "$expected" "$log" && grep -qE "^FAIL check-scan-$level: chains broken" "$log"; then
    echo "self-test: pass, $description: the check exits $status with"
    grep -E "$expected|^FAIL " "$log" | head -4 | sed 's/^/  /'
  else
    echo "self-test: FAIL, $description: the check exits $status without the expected failure (log $log)"
    failures=$((failures + 1))
  fi
done

# Bad spare lists of the level against the good netlist. A list that flips one spare flop, and one that leaves a cell out, need
# the level's own list: the flop is a used one set free where the level has one, else a free one set used.
spare_variable=CHECK_${level^^}_SPARES
spare_list=${!spare_variable:-}
printf 'name\tmaster\tx_um\ty_um\torientation\nspare_0_flop_0\tSDFHx1_ASAP7_75t_R\t1.000\n' > "$scratch/unparsed.txt"
spare_cases=(
  "unparsed|a spare list with a line of three columns|$scratch/unparsed.txt|^FAIL check-scan-$level: line 2 of .* has 3 columns, not 5"
)
if [[ -n $spare_list ]]; then
  flop=$(spare_list_first "$spare_list" used '^SDFH')
  use=free
  if [[ -z $flop ]]; then
    flop=$(spare_list_first "$spare_list" free '^SDFH')
    use=used
  fi
  left=$(spare_list_first "$spare_list" used '')
  [[ -n $left ]] || left=$(spare_list_first "$spare_list" free '')
  if [[ -z $flop || -z $left ]] || ! spare_list_marked "$spare_list" "$flop" "$use" "$scratch/flipped.txt" ||
    ! spare_list_without "$spare_list" "$left" "$scratch/left_out.txt"; then
    echo "FAIL $name: cannot make bad copies of the spare list $spare_list"
    exit 1
  fi
  spare_cases+=(
    "flipped|spare flop $flop set $use|$scratch/flipped.txt|^FAIL check-scan-$level: ($flop stands at .* marks it free|used spare flop $flop is on no chain|the netlist holds [0-9]+ scan flops and its chains [0-9]+)"
    "left_out|spare cell $left left out of the list|$scratch/left_out.txt|^FAIL check-scan-$level: $left of .* is not in the spare list"
  )
else
  echo "self-test: no spare list in $spare_variable, so of the spare list cases only the unparsed line is tried"
fi

for case in "${spare_cases[@]}"; do
  IFS='|' read -r label description list expected <<< "$case"

  # Expect the check to fail on the list.
  log=$scratch/$label.log
  status=0
  env "$spare_variable=$list" CHECK_NETLIST="$good" CHECK_SCRATCH="$scratch/$label" scripts/check_scan.sh "$level" > "$log" 2>&1 ||
    status=$?
  if ((status)) && grep -qE "$expected" "$log"; then
    echo "self-test: pass, $description: the check exits $status with"
    grep -E "^FAIL " "$log" | sed 's/^/  /'
  else
    echo "self-test: FAIL, $description: the check exits $status without the expected failure (log $log)"
    failures=$((failures + 1))
  fi
done

total=$((${#cases[@]} + ${#spare_cases[@]}))
if ((failures)); then
  echo "FAIL $name: $failures of $total cases"
  exit 1
fi
echo "PASS $name: $total damaged copies and spare lists fail as expected"
