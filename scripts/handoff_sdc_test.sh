#!/usr/bin/env bash
# Hand-off constraints test

set -uo pipefail
cd "$(dirname "$0")/.."

name=handoff-sdc
handoff=${HANDOFF_DIR:-build/handoff}
work=${HANDOFF_WORK:-build/handoff_work/sdc}
layout=${LAYOUT:?LAYOUT names the layout tool}
levels=(cem_tile cem_top)
modes=(func shift)
tile_build=${HANDOFF_TILE_BUILD:-build/cem_tile}
top_build=${HANDOFF_TOP_BUILD:-build/cem_top}
passed=0
failed=0
started=$SECONDS

# Count one outcome and say it.
outcome() {
  local verdict=$1
  shift
  echo "sdc test: $verdict: $*"
  if [[ $verdict == pass ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# Return a level's build folder, which holds its final database.
build_of() { [[ $1 == cem_tile ]] && echo "$tile_build" || echo "$top_build"; }

# Read one file back twice: in the layout tool against the committed constraints' port slacks, and in a plain timer.
# Return 0 only when both read it cleanly.
read_back() {
  local level=$1 mode=$2 sdc=$3 log=$4
  BUILD=$(build_of "$level") TILE_BUILD=$tile_build HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_SDC=$sdc \
    HANDOFF_SLACKS=$work/$level.$mode.committed.tsv $layout flow/common/handoff_sdc_check.tcl > "$log.check" 2>&1 || return 1
  HANDOFF_LEVEL=$level HANDOFF_DIR=$handoff HANDOFF_SDC=$sdc \
    sta -no_init -no_splash -exit flow/common/handoff_sdc_read.tcl > "$log.read" 2>&1 || return 1
  grep -q '^handoff read: .* reads cleanly' "$log.read"
}

mkdir -p "$work"
echo "sdc test: files in $handoff, logs in $work"

# Every written file must read back, with no source line left in it.
for level in "${levels[@]}"; do
  for mode in "${modes[@]}"; do
    sdc=$handoff/$level/$level.$mode.sdc
    if [[ ! -s $sdc ]]; then
      outcome fail "no file $sdc"
      continue
    fi
    if grep -nE '^\s*source\b|/opt/' "$sdc"; then
      outcome fail "$sdc still names a file outside itself"
      continue
    fi
    if read_back "$level" "$mode" "$sdc" "$work/$level.$mode"; then
      grep -h '^handoff check: \|^handoff read: .* reads cleanly' "$work/$level.$mode.check" "$work/$level.$mode.read" | sed 's/^/  /'
      outcome pass "$sdc reads back and times the ports as the committed constraints do"
    else
      tail -n 3 "$work/$level.$mode.check" "$work/$level.$mode.read" | sed 's/^/  /'
      outcome fail "$sdc does not read back (logs $work/$level.$mode.check, .read)"
    fi
  done
done

# A file that names a port the design lacks must be refused by both readers.
damaged=$work/cem_tile.func.damaged.sdc
sed '0,/\[get_ports {sym_valid /s//[get_ports {sym_valid no_such_port /' "$handoff/cem_tile/cem_tile.func.sdc" > "$damaged"
if ! grep -q no_such_port "$damaged"; then
  outcome fail "could not damage $handoff/cem_tile/cem_tile.func.sdc"
else
  BUILD=$tile_build HANDOFF_LEVEL=cem_tile HANDOFF_MODE=func HANDOFF_SDC=$damaged HANDOFF_SLACKS=$work/cem_tile.func.committed.tsv \
    $layout flow/common/handoff_sdc_check.tcl > "$work/damaged.check" 2>&1
  check_status=$?
  HANDOFF_LEVEL=cem_tile HANDOFF_DIR=$handoff HANDOFF_SDC=$damaged \
    sta -no_init -no_splash -exit flow/common/handoff_sdc_read.tcl > "$work/damaged.read" 2>&1
  read_status=$?
  grep -h 'no_such_port' "$work/damaged.check" "$work/damaged.read" | sed 's/^/  /'
  if ((check_status == 0)); then
    outcome fail "$damaged names a port that does not exist and reads back in the layout tool"
  elif ((read_status == 0)) || grep -q 'reads cleanly' "$work/damaged.read"; then
    outcome fail "$damaged names a port that does not exist and reads in the plain timer"
  else
    outcome pass "$damaged, with a port that does not exist, is refused by both readers"
  fi
fi

# The committed file, which sources the sign-off procedures, must be refused by the plain timer.
if HANDOFF_LEVEL=cem_tile HANDOFF_DIR=$handoff HANDOFF_SDC=constraints/cem_tile.func.sdc \
  sta -no_init -no_splash -exit flow/common/handoff_sdc_read.tcl > "$work/committed.read" 2>&1 \
  && grep -q 'reads cleanly' "$work/committed.read"; then
  outcome fail "constraints/cem_tile.func.sdc reads in the plain timer although it sources the sign-off procedures"
else
  grep -h 'FAIL' "$work/committed.read" | head -n 1 | sed 's/^/  /'
  outcome pass "constraints/cem_tile.func.sdc, which sources the sign-off procedures, is refused"
fi

echo "sdc test: $passed passed, $failed failed"
if ((failed)); then
  echo "FAIL $name: $failed of $((passed + failed)) cases, $((SECONDS - started)) s"
  exit 1
fi
echo "PASS $name: $passed cases, $((SECONDS - started)) s"
