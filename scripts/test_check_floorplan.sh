#!/usr/bin/env bash
# Floorplan check self-test

set -euo pipefail

usage="usage: scripts/test_check_floorplan.sh tile|top PLACED_DEF"
level=${1:?$usage}
good_def=${2:?$usage}
scratch=${CHECK_SCRATCH:-$(mktemp -d)}
mkdir -p "$scratch"
test -s "$good_def" || { echo "self-test: FAIL, no DEF at $good_def"; exit 1; }
cp "$good_def" "$scratch/good.def"
echo "self-test: $level, $good_def copied to $scratch"

# Run the check on a DEF, keep its log and return its exit status.
run_check() {
  local status=0
  CHECK_LEVEL=$level CHECK_DEF=$1 openroad -no_init -exit scripts/check_floorplan.tcl > "$2" 2>&1 || status=$?
  return $status
}

# Return the PASS or FAIL word of one item in a log.
item_status() {
  grep -E "^(PASS|FAIL) +$2 " "$1" | awk '{print $1}' | head -1
}

# Move a port's pin across the die to the opposite side edge, at the same height.
move_pin_across() {
  awk -v name="$1" '
    /^DIEAREA/ { low = $3; high = $7 }
    $1 == "-" && $3 == "+" && $4 == "NET" { inside = ($2 == name) }
    inside && $1 == "+" && ($2 == "PLACED" || $2 == "FIXED") && $3 == "(" {
      $4 = low + high - $4
      $0 = "        " $0
      inside = 0
      moved = 1
    }
    { print }
    END { if (!moved) exit 1 }
  ' "$2" > "$3"
}

# Turn the first instance of a memory master to R0, which leaves its pins facing west.
turn_memory() {
  awk -v master="$1" '
    !turned && $1 == "-" && $3 == master && $(NF) == ";" {
      $(NF - 1) = "N"
      $0 = "    " $0
      turned = 1
    }
    { print }
    END { if (!turned) exit 1 }
  ' "$2" > "$3"
}

# The good copy must pass each item that a case breaks.
good_log=$scratch/good.log
run_check "$scratch/good.def" "$good_log" || true
cases=("pin_sides|dac_code[0] moved to the west edge|move_pin_across dac_code[0]")
if [[ $level == top ]]; then
  cases+=("macro_orientation|the first profile SRAM turned to R0|turn_memory fakeram7_64x256")
fi

failures=0
for case in "${cases[@]}"; do
  IFS='|' read -r item label damage <<< "$case"
  status=$(item_status "$good_log" "$item")
  if [[ $status != PASS ]]; then
    echo "self-test: FAIL, the good copy gives '${status:-nothing}' for $item (see $good_log)"
    failures=$((failures + 1))
    continue
  fi

  # Damage a copy and expect the check to fail on the item.
  bad_def=$scratch/$item.def
  bad_log=$scratch/$item.log
  read -r -a words <<< "$damage"
  if ! "${words[0]}" "${words[1]}" "$scratch/good.def" "$bad_def"; then
    echo "self-test: FAIL, could not damage the copy: $label"
    failures=$((failures + 1))
    continue
  fi
  exit_status=0
  run_check "$bad_def" "$bad_log" || exit_status=$?
  status=$(item_status "$bad_log" "$item")
  if [[ $exit_status -ne 0 && $status == FAIL ]] && ! grep -qE "^FAIL +$item +could not run" "$bad_log"; then
    echo "self-test: pass, $label: the check exits $exit_status with"
    grep -E "^( +$item: |FAIL +$item )" "$bad_log" | head -3 | sed 's/^/  /'
  else
    echo "self-test: FAIL, $label: the check exits $exit_status and gives '${status:-nothing}' for $item (see $bad_log)"
    failures=$((failures + 1))
  fi
done

if ((failures)); then
  echo "self-test: $failures of ${#cases[@]} cases FAILED"
  exit 1
fi
echo "self-test: all ${#cases[@]} cases passed"
