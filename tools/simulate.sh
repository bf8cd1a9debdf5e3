#!/usr/bin/env bash
# Simulation hook

set -euo pipefail
usage="usage: tools/simulate.sh rtl|netlist FILE_LIST TOP SEED [PLUSARGS]"
kind=${1:?$usage}
list=${2:?$usage}
top=${3:?$usage}
seed=${4:?$usage}
shift 4

options=(--threads "${SIMULATION_THREADS:-4}" -f "$list" --top "$top" --seed "$seed")

# Run netlists with the cells' specify blocks off, as the kit's models carry no delays worth keeping.
if [[ $kind == netlist ]]; then
  options+=(-nospecify)
fi
exec poppy sim "${options[@]}" "$@"
