#!/usr/bin/env bash
# Reset X check of the top

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/check_common.sh

name=check-reset-x
scratch=${CHECK_SCRATCH:-build/checks/reset_x}
seed=${CHECK_SEED:-1}
stages=${CHECK_RESET_STAGES:-rtl netlist}
started=$SECONDS

# Stop with the check's FAIL line.
fail() {
  echo "reset_x: $*"
  echo "FAIL $name: $*"
  exit 1
}

rm -rf "$scratch"
mkdir -p "$scratch"
echo "reset_x: cem_top from an unknown start, seed $seed, stages: $stages"
models=$(cell_models) || fail "the kit's cell models are missing under $FLOW_HOME/platforms/asap7/verilog/stdcell"

failed=()
for stage in $stages; do
  list=$scratch/$stage.f
  case $stage in
    rtl)
      # RTL, with the kit's clock gate model behind the wrapper
      [[ -n ${CHECK_RTL:-} ]] || fail "no RTL files given"
      for file in $CHECK_RTL; do
        test -s "$file" || fail "cannot read $file"
      done
      printf '%s\n' "$models" $CHECK_RTL rtl/models/fakeram7_64x256.sv rtl/models/fakeregfile_64x64.sv tests/reset_x_tb.sv > "$list"
      ;;
    netlist)
      # top netlist with the tiles' netlists and the memory models
      echo "reset_x: netlists from ${CHECK_TOP_NETLIST:-nothing} and ${CHECK_TILE_NETLIST:-nothing}"
      prepare_netlist "${CHECK_TOP_NETLIST:-}" "$scratch/cem_top.v" || fail "cannot read a top netlist from '${CHECK_TOP_NETLIST:-}'"
      prepare_netlist "${CHECK_TILE_NETLIST:-}" "$scratch/cem_tile.v" || fail "cannot read a tile netlist from '${CHECK_TILE_NETLIST:-}'"
      printf '%s\n' "$models" rtl/cem_pkg.sv rtl/models/fakeram7_64x256.sv rtl/models/fakeregfile_64x64.sv \
        "$scratch/cem_tile.v" "$scratch/cem_top.v" tests/reset_x_tb.sv > "$list"
      ;;
    *)
      fail "unknown stage $stage"
      ;;
  esac

  # Apply both resets at their minimum lengths and watch the control outputs.
  echo "reset_x: simulating the $stage"
  log=$scratch/$stage.log
  $SIMULATE "$stage" "$list" reset_x_tb "$seed" 2>&1 | tee "$log" | grep --line-buffered -E 'reset_x: '
  status=${PIPESTATUS[0]}
  if ((status)) || ! grep -q '^RESET_X PASS' "$log" || grep -q '^RESET_X FAIL' "$log"; then
    echo "reset_x: $stage fails (exit $status, log $log)"
    failed+=("$stage")
  else
    echo "reset_x: $stage passes"
  fi
done

elapsed=$((SECONDS - started))
if ((${#failed[@]})); then
  fail "a control output is unknown after both resets, or the simulation did not finish, in: ${failed[*]}"
fi
echo "PASS $name: dac_valid, ring_out and scan_out known after both resets in: $stages, ${elapsed} s"
