#!/usr/bin/env bash
# Rebuild and sign off every release

set -uo pipefail
cd "$(dirname "$0")/.."
folder=build/signoff_all
rm -rf "$folder"
mkdir -p "$folder"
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

# Sign off one release: its tile, then its top, which reads the tile's report, then its own checks.
release() {
  local number=$1
  part "signoff-runs-$number" make "signoff-runs-$number"
  part "checks-$number" make "checks-$number"
}

# Copy and patch the sources of releases 1.1 and 1.3 once, ahead of the builds that read them.
part sources make eco1-source eco2-source || exit 1

# Build releases 1.0 and 1.1 side by side with 1.2 and 1.3, and sign release 1.0 off once it is built.
(
  part build-1.0 make build-1.0 || exit 1
  release 1.0 &
  chain_1p0=$!
  part build-1.1 make build-1.1
  build=$?
  wait "$chain_1p0"
  signed=$?
  exit $((build || signed))
) &
chain_early=$!
(
  part build-1.2 make build-1.2 && part build-1.3 make build-1.3
) &
chain_late=$!
wait "$chain_late"
late=$?

# Sign off releases 1.2 and 1.3 once built, and release 1.1 once its chain has built it. Release 1.2's sign-off reads release
# 1.1's final layouts as its start, so it waits for that chain too.
status=0
if ((late == 0)); then
  release 1.3 &
  chain_1p3=$!
fi
wait "$chain_early"
early=$?
if ((early == 0)); then
  release 1.1 &
  chain_1p1=$!
fi
if ((late == 0 && early == 0)); then
  release 1.2 || status=1
fi
if ((late == 0)); then
  wait "$chain_1p3" || status=1
fi
if ((early == 0)); then
  wait "$chain_1p1" || status=1
fi
((early == 0 && late == 0)) || status=1

echo "signoff-all: parts and times ($(((SECONDS - started + 30) / 60)) min in all)"
column -t -s $'\t' "$times"
if grep -qP '\tfail\t' "$times"; then
  echo "signoff-all: FAIL, see the failed parts above"
  exit 1
fi
((status == 0)) || { echo "signoff-all: FAIL"; exit 1; }
echo "signoff-all: every part passed"
