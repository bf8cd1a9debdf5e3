#!/usr/bin/env bash
# Memory places against an earlier release

set -uo pipefail
cd "$(dirname "$0")/.."

name=check-macro-places
scratch=${CHECK_SCRATCH:-build/checks/macro_places}
reference=${CHECK_REFERENCE_DEF:-build/cem_top_eco1/final/cem_top.def}
layout=${CHECK_TOP_DEF:-build/cem_top_1p2/final/cem_top.def}
masters='fakeregfile_64x64|fakeram7_64x256'
memories=12

# Stop with the check's FAIL line.
fail() {
  echo "macro places: $*"
  echo "FAIL $name: $*"
  exit 1
}

rm -rf "$scratch"
mkdir -p "$scratch"
test -s "$reference" || fail "no reference layout at '$reference'"
test -s "$layout" || fail "no layout at '$layout'"

# List each memory's name, master, placement status, place and orientation.
list_memories() {
  awk -v masters="^($masters)\$" '
    /^COMPONENTS / { inside = 1; next }
    /^END COMPONENTS/ { inside = 0 }
    inside && $1 == "-" && $3 ~ masters {
      line = $0
      sub(/^ *- */, "", line)
      sub(/ *;$/, "", line)
      print line
    }' "$1" | sort
}

echo "macro places: $layout against $reference"
list_memories "$reference" > "$scratch/reference.txt"
list_memories "$layout" > "$scratch/layout.txt"
count=$(wc -l < "$scratch/reference.txt")
((count == memories)) || fail "the reference holds $count memories, not $memories"
while read -r line; do echo "macro places: $line"; done < "$scratch/layout.txt"

# Hold every memory to the reference's master, status, place and orientation.
if ! diff "$scratch/reference.txt" "$scratch/layout.txt" > "$scratch/differences.txt"; then
  sed 's/^/macro places: /' "$scratch/differences.txt"
  fail "the memories differ from $reference, see $scratch/differences.txt"
fi
echo "PASS $name: all $memories memories placed and oriented as in $reference"
