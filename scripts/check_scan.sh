#!/usr/bin/env bash
# Scan shift check of one level

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/check_common.sh

usage="usage: scripts/check_scan.sh tile|top"
level=${1:-}
if [[ $level != tile && $level != top ]]; then
  echo "$usage"
  echo "FAIL check-scan: no level"
  exit 1
fi
name=check-scan-$level
scratch=${CHECK_SCRATCH:-build/checks/scan_$level}
seed=${CHECK_SEED:-1}
tile_report=${CHECK_TILE_CHAINS:-build/cem_tile/scan_chains.txt}
started=$SECONDS

# Stop with the check's FAIL line.
fail() {
  echo "scan: $*"
  echo "FAIL $name: $*"
  exit 1
}

# Count each chain's rows in a chain report, as chain and length in hex, and stop on a gap in the positions.
report_lengths() {
  awk -F'\t' 'NR > 1 {
      if ($2 != count[$1] + 0) { print "position " $2 " of chain " $1 " out of order" > "/dev/stderr"; bad = 1 }
      count[$1]++
    }
    END { for (chain in count) printf "%d %x\n", chain, count[chain]; exit bad }' "$1"
}

# Write a check of every flop that a chain report names, with its inversion from the report.
report_peeks() {
  awk -F'\t' 'NR > 1 {
    name = $4
    gsub(/\\/, "", name)
    printf "check_flop(%d, %d, 1'"'"'b%d, \"%s\", dut.\\%s .QN);\n", $1, $2, $3, name, name
  }' "$1"
}

# Hold the spare flops that a chain report names to the used spare flops of the level, both ways.
report_spares() {
  awk -F'\t' -v report="$1" '
    FILENAME == ARGV[1] { use[$1] = $2; next }
    FILENAME == ARGV[2] { flop[$1] = 1; next }
    FNR > 1 {
      name = $4
      gsub(/\\/, "", name)
      if (name ~ /^spare_/ && !(name in flop)) {
        print name " stands at position " $2 " of chain " $1 " in " report ", but the spare list marks it " (name in use ? use[name] : "nowhere")
        failed = 1
        exit 1
      }
      chained[name] = 1
    }
    END {
      if (failed) exit 1
      for (name in flop) if (!(name in chained)) { print "used spare flop " name " is on no chain of " report; exit 1 }
    }' "$scratch/spares.tsv" "$scratch/used_spare_flops.txt" "$1"
}

rm -rf "$scratch"
mkdir -p "$scratch"
echo "scan: $level, scratch $scratch, seed $seed"

# netlist
if [[ $level == tile ]]; then
  netlist=${CHECK_NETLIST:-build/cem_tile/final/cem_tile.v}
  top=cem_tile
else
  netlist=${CHECK_NETLIST:-build/cem_top/placed.odb}
  top=cem_top
fi
echo "scan: netlist from $netlist"
prepare_netlist "$netlist" "$scratch/netlist.v" || fail "cannot read a netlist from $netlist"

# Free spare flops stay off the chains with their inputs tied, so they are counted apart. Without the level's spare list every
# spare_ flop counts as free, as up to release 1.2. With it, a used spare flop lies on a chain and counts as a scan flop.
spare_variable=CHECK_${level^^}_SPARES
spare_list=${!spare_variable:-}
own_report=
: > "$scratch/used_spare_flops.txt"
if [[ -v $spare_variable ]]; then
  problem=$(spare_table "$spare_list" "$scratch/spares.tsv") || fail "$problem"
  problem=$(spare_netlist_match "$scratch/spares.tsv" "$spare_list" "$scratch/netlist.v" "$netlist") || fail "$problem"
  echo "scan: spare list $spare_list: $(spare_counts "$scratch/spares.tsv") spare cells"
  read -r flops spares < <(awk -v used_out="$scratch/used_spare_flops.txt" '
    NR == FNR { use[$1] = $2; next }
    /^ +SDFH[A-Za-z0-9]*_ASAP7_75t_R / {
      if (use[$2] == "free") { spare++; next }
      flop++
      if (use[$2] == "used") print $2 > used_out
    }
    END { print flop + 0, spare + 0 }' "$scratch/spares.tsv" "$scratch/netlist.v")
  used_flops=$(wc -l < "$scratch/used_spare_flops.txt")
  echo "scan: $top netlist holds $flops scan flops ($used_flops of them used spares) and $spares free spare flops"
else
  flops=$(grep -E '^ +SDFH[A-Za-z0-9]*_ASAP7_75t_R ' "$scratch/netlist.v" | grep -cvE '^ +[A-Za-z0-9_]+ spare_')
  spares=$(grep -E '^ +SDFH[A-Za-z0-9]*_ASAP7_75t_R spare_' "$scratch/netlist.v" | wc -l)
  echo "scan: no spare list in $spare_variable, so every spare_ flop counts as free"
  echo "scan: $top netlist holds $flops scan flops and $spares spare flops"
fi

# chain lengths and flops from the reports
test -s "$tile_report" || fail "no tile chain report at $tile_report"
report_lengths "$tile_report" > "$scratch/tile_chains.txt" || fail "the tile chain report $tile_report is out of order"
awk '{ found[$1] = $2 } END { for (chain = 0; chain < 4; chain++) print (chain in found) ? found[chain] : "0" }' \
  "$scratch/tile_chains.txt" > "$scratch/tile_lengths.hex"
grep -qx 0 "$scratch/tile_lengths.hex" && fail "the tile chain report $tile_report lacks a chain"
: > "$scratch/scan_peeks.svh"
if [[ $level == tile ]]; then
  cp "$scratch/tile_lengths.hex" "$scratch/lengths.hex"
  report_peeks "$tile_report" > "$scratch/scan_peeks.svh"
  own_lengths=$scratch/lengths.hex
  echo "scan: chain report $tile_report"
  own_report=$tile_report
else
  # Tile chains run through a model of the tile with the tile report's lengths, as the tile's own chains are checked at its level.
  for tile in 0 1 2 3 4 5 6 7; do
    cat "$scratch/tile_lengths.hex"
    for chain in 0 1 2 3; do
      length=$(sed -n "$((chain + 1))p" "$scratch/tile_lengths.hex")
      echo "for (int position = 0; position < 'h$length; position++) check_flop($((4 * tile + chain)), position, 1'b0, \"u_tile_$tile chain $chain\", ~dut.u_tile_$tile.held[$chain][position]);" \
        >> "$scratch/scan_peeks.svh"
    done
  done > "$scratch/lengths.hex"

  # The top's own chains come from its chain report, or else from the stitch lines of its placement log.
  top_report=${CHECK_CHAINS:-build/cem_top/scan_chains.txt}
  stitch_log=${CHECK_STITCH_LOG:-build/cem_top/logs/place.log}
  if [[ -s $top_report ]]; then
    echo "scan: top chains 32 and 33 from $top_report"
    report_lengths "$top_report" > "$scratch/top_chains.txt" || fail "the top chain report $top_report is out of order"
    report_peeks "$top_report" >> "$scratch/scan_peeks.svh"
    own_report=$top_report
  elif [[ -s $stitch_log ]]; then
    echo "scan: no top chain report, so chains 32 and 33 from the stitch lines of $stitch_log, without a check of each flop"
    grep -E '^scan: chain [0-9]+ on [a-z_]+ has [0-9]+ flops' "$stitch_log" | awk '{ printf "%d %x\n", $3, $7 }' > "$scratch/top_chains.txt"
  else
    fail "neither a top chain report ($top_report) nor a placement log ($stitch_log)"
  fi
  awk '{ found[$1] = $2 } END { for (chain = 32; chain < 34; chain++) print (chain in found) ? found[chain] : "0" }' \
    "$scratch/top_chains.txt" > "$scratch/top_lengths.hex"
  grep -qx 0 "$scratch/top_lengths.hex" && fail "no length for top chain 32 or 33"
  cat "$scratch/top_lengths.hex" >> "$scratch/lengths.hex"
  own_lengths=$scratch/top_lengths.hex
fi

# spare flops on the chains
if [[ -n $spare_list && -n $own_report ]]; then
  problem=$(report_spares "$own_report") || fail "$problem"
  echo "scan: the chains of $own_report hold all $used_flops used spare flops and no free one"
elif [[ -n $spare_list ]]; then
  echo "scan: no chain report names $top's own flops, so its used spare flops are held by count alone"
fi
own_flops=0
while read -r length; do
  own_flops=$((own_flops + 16#$length))
done < "$own_lengths"
echo "scan: $top's own chains hold $own_flops flops by the report"

# files
models=$(cell_models) || fail "the kit's cell models are missing under $FLOW_HOME/platforms/asap7/verilog/stdcell"
{
  [[ $level == top ]] && echo "+define+SCAN_TOP"
  echo "+incdir+$scratch"
  echo "$models"
  if [[ $level == top ]]; then
    echo "rtl/cem_pkg.sv"
    echo "rtl/models/fakeram7_64x256.sv"
    echo "rtl/models/fakeregfile_64x64.sv"
    echo "tests/scan_tile_model.sv"
  fi
  echo "$scratch/netlist.v"
  echo "tests/scan_shift_tb.sv"
} > "$scratch/files.f"

# Shift with scan_en high through every chain.
echo "scan: simulating"
$SIMULATE netlist "$scratch/files.f" scan_shift_tb "$seed" "+lengths=$scratch/lengths.hex" "+tile_lengths=$scratch/tile_lengths.hex" 2>&1 \
  | tee "$scratch/simulation.log" | grep --line-buffered -E '^scan: '
status=${PIPESTATUS[0]}
elapsed=$((SECONDS - started))

# verdict
if ! grep -q '^SCAN PASS' "$scratch/simulation.log" || grep -q '^SCAN FAIL' "$scratch/simulation.log" || ((status)); then
  tail -n 5 "$scratch/simulation.log" | grep -vE '^scan: ' | sed 's/^/  /'
  fail "chains broken or miscounted, or the simulation did not finish (exit $status, log $scratch/simulation.log)"
fi
if ((flops != own_flops)); then
  fail "the netlist holds $flops scan flops and its chains $own_flops"
fi
chains=$(wc -l < "$scratch/lengths.hex")
echo "PASS $name: $chains chains shift through, $flops flops of $top on its own chains, ${elapsed} s"
