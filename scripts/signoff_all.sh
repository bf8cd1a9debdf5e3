#!/usr/bin/env bash
# Rebuild and sign off every release

set -uo pipefail
cd "$(dirname "$0")/.."
folder=build/signoff_all
rm -rf "$folder"
mkdir -p "$folder"

# The whole job writes about 30 GB under build/ (28 GB in the clean run of 9e9ec99), and a full disk fails every run that
# is writing at that moment. Stop at once when there is not room for it.
need_gb=${SIGNOFF_ALL_DISK_GB:-40}
free_gb=$(df -P -BG "$folder" | awk 'NR == 2 { sub("G", "", $4); print $4 }')
if ! [[ $free_gb =~ ^[0-9]+$ ]]; then
  echo "signoff-all: FAIL, could not read the free space under $folder"
  exit 1
fi
if ((free_gb < need_gb)); then
  echo "signoff-all: FAIL, $free_gb GB free under $folder, $need_gb GB needed"
  exit 1
fi
echo "signoff-all: $free_gb GB free under $folder, $need_gb GB needed"
times=$folder/times.tsv
printf 'part\tresult\tstart\tend\tminutes\n' > "$times"
started=$SECONDS

# Run one part of the job with its own log, and note its times.
part() {
  local name=$1
  shift
  local begin=$SECONDS
  local start
  start=$(date -u +%H:%M)
  echo "signoff-all: $name started at $start UTC"
  local result=pass
  "$@" > "$folder/$name.log" 2>&1 || result=fail
  local minutes=$(((SECONDS - begin + 30) / 60))
  printf '%s\t%s\t%s\t%s\t%d\n' "$name" "$result" "$start" "$(date -u +%H:%M)" "$minutes" >> "$times"
  echo "signoff-all: $name ${result}ed in $minutes min (log $folder/$name.log)"
  tail -n 3 "$folder/$name.log" | sed 's/^/  /'
  [[ $result == pass ]]
}

# Return whether a part has passed.
passed() { grep -qP "^$1\tpass\t" "$times"; }

# Hold one of three top-level slots. A top-level run takes up to about 14 GB and its release's own checks less; four tops
# at once, or three with a release run beside them, took the machine's 47 GB (r19, r20). A tile's run takes far less, and
# four of them ran at once without trouble (r19).
slots=3
take_slot() {
  local candidate
  while true; do
    for ((candidate = 1; candidate <= slots; candidate++)); do
      if mkdir "$folder/slot$candidate" 2> /dev/null; then
        slot=$candidate
        return
      fi
    done
    sleep 20
  done
}
give_slot() { rmdir "$folder/slot$slot"; }

# Sign off one release: its tile at once, then, in a top-level slot, its top, which reads the tile's report, and its own
# checks.
release() {
  local number=$1
  part "signoff-tile-$number" make "signoff-tile-$number"
  take_slot
  echo "signoff-all: release $number has top-level slot $slot"
  part "signoff-top-$number" make "signoff-top-$number"
  part "checks-$number" make "checks-$number"
  give_slot
}

# Copy and patch the sources of releases 1.1 and 1.3 once, ahead of the builds that read them.
part sources make eco1-source eco2-source || exit 1

# Build releases 1.0 and 1.1 side by side with 1.2 and 1.3.
(part build-1.0 make build-1.0 && part build-1.1 make build-1.1) &
chain_early=$!
(part build-1.2 make build-1.2 && part build-1.3 make build-1.3) &
chain_late=$!

# Start each release's sign-off once what it reads is built; the slots above keep three top-level runs at a time. Release
# 1.2's frozen check starts from release 1.1's final layouts.
declare -A needs=([1.0]="build-1.0" [1.1]="build-1.1" [1.2]="build-1.2 build-1.1" [1.3]="build-1.3")
declare -A signing=()
pids=()
while true; do
  building=0
  kill -0 "$chain_early" 2> /dev/null && building=1
  kill -0 "$chain_late" 2> /dev/null && building=1
  for number in 1.0 1.1 1.2 1.3; do
    [[ -n ${signing[$number]:-} ]] && continue
    ready=1
    for step in ${needs[$number]}; do
      passed "$step" || ready=0
    done
    ((ready)) || continue
    release "$number" &
    pids+=($!)
    signing[$number]=1
  done
  ((building)) || break
  sleep 20
done
wait "$chain_early" "$chain_late"
for pid in "${pids[@]}"; do
  wait "$pid"
done

# Every release must have been built and signed off, and every part must have passed.
status=0
for number in 1.0 1.1 1.2 1.3; do
  for step in build signoff-tile signoff-top checks; do
    passed "$step-$number" || { echo "signoff-all: $step-$number did not pass"; status=1; }
  done
done

echo "signoff-all: parts and times ($(((SECONDS - started + 30) / 60)) min in all)"
column -t -s $'\t' "$times"
((status == 0)) || { echo "signoff-all: FAIL, see the parts above"; exit 1; }
echo "signoff-all: every part passed"
