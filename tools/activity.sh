#!/usr/bin/env bash
# Activity hook

set -euo pipefail
usage="usage: tools/activity.sh run FILE_LIST 'TOP...' SEED [PLUSARGS]
       tools/activity.sh record FILE_LIST 'TOP...' SEED SCOPE FROM_PS OUT [PLUSARGS]"
kind=${1:?$usage}
list=${2:?$usage}
tops=${3:?$usage}
seed=${4:?$usage}
shift 4

# Start every flop of the cell models from a value drawn from the seed, as the gate-level runs of sign-off do.
# From unknown values the output registers stay unknown for the first cycles of reset, where the bench already checks them.
options=(--threads "${SIMULATION_THREADS:-4}" -f "$list" --seed "$seed" -nospecify -initreg "random:$seed")
for top in $tops; do
  options+=(--top "$top")
done

# Write the switching activity of one scope in SAIF, from a time in ticks of 1 ps to the end of the run.
case $kind in
  run)
    ;;
  record)
    scope=${1:?$usage}
    from=${2:?$usage}
    out=${3:?$usage}
    shift 3
    options+=(--activity "$out" --activity-scope "$scope" --activity-from "$from")
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac
exec poppy sim "${options[@]}" "$@"
