#!/usr/bin/env bash
# Integration figures from the final layouts and the hand-off

set -uo pipefail
cd "$(dirname "$0")/.."

name=handoff-figures
handoff=${HANDOFF_DIR:-build/handoff}
work=${HANDOFF_WORK:-build/handoff_work/figures}
layout=${LAYOUT:?LAYOUT names the layout tool}
runs=${HANDOFF_RUNS:-cem_tile=r06 cem_top=r09}
doc=${HANDOFF_DOC:-doc/integration.rst}
out=$handoff/figures
tile_layout=${HANDOFF_TILE_LAYOUT:-build/cem_tile/final/cem_tile.odb}
top_layout=${HANDOFF_TOP_LAYOUT:-build/cem_top/final/cem_top.odb}
tile_build=${HANDOFF_TILE_BUILD:-build/cem_tile}
levels=(cem_tile cem_top)
corners=(slow typical fast)
started=$SECONDS

# Stop with the target's FAIL line.
fail() {
  echo "figures: $*"
  echo "FAIL $name: $*"
  exit 1
}

# Return a level's final layout, a database or a DEF, and the DEF that goes with it.
layout_of() { [[ $1 == cem_tile ]] && echo "$tile_layout" || echo "$top_layout"; }
def_of() { local file; file=$(layout_of "$1"); [[ $file == *.def ]] && echo "$file" || echo "${file%.odb}.def"; }

# Return the run that HANDOFF_RUNS names for a level, and the label the guide cites it by: run, layout file and its date.
run_of() { tr ' ' '\n' <<< "$runs" | awk -F= -v level="$1" '$1 == level { print $2 }'; }
run_label() {
  local level=$1 file=${2:-$(layout_of "$1")}
  echo "run $(run_of "$level") ($file, $(date -u -r "$file" '+%Y-%m-%d %H:%M') UTC)"
}

# Print TSV rows, the first being the header, as an RST list table.
list_table() {
  echo ".. list-table::"
  echo "   :header-rows: 1"
  echo
  awk -F'\t' '{ for (i = 1; i <= NF; i++) print (i == 1 ? "   * -" : "     -") ($i == "" ? "" : " " $i) }'
}

# Print a DEF's pins as name, direction, layer and box in um, one line a shape.
def_pins() {
  awk '
    function flush(   i, box) {
      for (i = 1; i <= shapes; i++) {
        split(boxes[i], box, " ")
        printf "%s %s %s %.3f %.3f %.3f %.3f\n", pin, direction, layers[i], (x + box[1]) / 1000, (y + box[2]) / 1000, (x + box[3]) / 1000, (y + box[4]) / 1000
      }
      shapes = 0
    }
    /^PINS/ { inside = 1; next }
    /^END PINS/ { inside = 0 }
    !inside { next }
    /^ *- / { pin = $2; direction = ""; shapes = 0 }
    {
      for (i = 1; i <= NF; i++) {
        if ($i == "DIRECTION") direction = $(i + 1)
        if ($i == "LAYER") { shapes++; layers[shapes] = $(i + 1); boxes[shapes] = $(i + 3) " " $(i + 4) " " $(i + 7) " " $(i + 8) }
        if ($i == "FIXED" || $i == "PLACED") { x = $(i + 2); y = $(i + 3); flush() }
      }
    }
  ' "$1"
}

# inputs
for level in "${levels[@]}"; do
  [[ -n $(run_of "$level") ]] || fail "HANDOFF_RUNS ('$runs') names no run of $level"
  for file in "$(layout_of "$level")" "$(def_of "$level")" $handoff/$level/$level.lef \
    $handoff/$level/$level.func.sdc $handoff/$level/$level.shift.sdc; do
    test -s "$file" || fail "no $file; run make handoff first"
  done
done
test -s "$handoff/cem_top/power/summary.txt" || fail "no power figures in $handoff/cem_top/power; run make handoff-power first"
rm -rf "$work" "$out"
mkdir -p "$work" "$out"
tile_run=$(run_label cem_tile)
top_run=$(run_label cem_top)
echo "figures: tile from $tile_run, top from $top_run"

# Measure the clocks at each corner, one session a corner, and the scan chains, the tile first.
for level in "${levels[@]}"; do
  for corner in "${corners[@]}"; do
    echo "figures: $level at the $corner corner"
    HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_LAYOUT=$(layout_of "$level") HANDOFF_FIGURES=$work/$level.$corner.tsv \
      HANDOFF_WORK=$work HANDOFF_TILE_FIGURES=$work/cem_tile.tsv TILE_BUILD=$tile_build \
      $layout flow/common/handoff_figures.tcl > "$work/$level.$corner.log" 2>&1 \
      || { tail -n 3 "$work/$level.$corner.log"; fail "the $corner session of $level failed (log $work/$level.$corner.log)"; }
  done
  cat "$work/$level".{slow,typical,fast}.tsv > "$work/$level.tsv"
done
[[ $(grep -c '^clock' "$work/cem_tile.tsv") == 3 && $(grep -c '^clock' "$work/cem_top.tsv") == 15 ]] \
  || fail "the sessions measured fewer clock groups than each corner needs ($work/cem_tile.tsv, $work/cem_top.tsv)"
grep -q '^chain' "$work/cem_tile.tsv" && grep -q '^chain' "$work/cem_top.tsv" || fail "the slow sessions traced no scan chain"
for level in "${levels[@]}"; do
  grep -q '^# clk_core reaches the reference register ' "$handoff/$level/$level.func.sdc" \
    || fail "$handoff/$level/$level.func.sdc names no reference register, so its budgets cannot be read back"
done

# pin map of the top
top_def=$(def_of cem_top)
def_pins "$top_def" > "$work/top_pins.txt"
read -r die_width die_height < <(awk '/^DIEAREA/ { print $7 / 1000, $8 / 1000; exit }' "$top_def")
tile_height=$(awk '$1 == "SIZE" { print $4; exit }' "$handoff/cem_tile/cem_tile.lef")
awk '/^ *- u_tile_[0-9]+ cem_tile / { sub(/u_tile_/, "", $2); print $2, $8 / 1000 }' "$top_def" > "$work/tiles.txt"
[[ $(wc -l < "$work/tiles.txt") == 8 ]] || fail "the top's DEF places $(wc -l < "$work/tiles.txt") tiles, not 8"
{
  printf 'Pins\tEdge\tFrom (um)\tTo (um)\tLayers\tTile rows (um)\n'
  awk -v width="$die_width" -v tile_height="$tile_height" '
    FILENAME ~ /tiles.txt$/ { bottom[$1] = $2; next }
    $3 ~ /^M[0-9]+$/ && $1 != "VDD" && $1 != "VSS" {
      name = $1
      edge = $4 < 0.01 ? "west" : $6 > width - 0.01 ? "east" : "inside"
      y = ($5 + $7) / 2
      bit = -1
      if (match(name, /\[[0-9]+\]$/)) { bit = substr(name, RSTART + 1, RLENGTH - 2); base = substr(name, 1, RSTART - 1) } else base = name
      group = name
      if (base == "sym_valid" || base == "dac_valid") lane = bit
      else if (base == "sym_data") lane = int(bit / 50)
      else if (base == "dac_code") lane = int(bit / 200)
      else if ((base == "scan_in" || base == "scan_out") && bit + 0 < 32) lane = int(bit / 4)
      else lane = -1
      if (lane >= 0) group = (edge == "west" ? "in" : "out") lane
      if (!(group in low) || y < low[group]) low[group] = y
      if (!(group in high) || y > high[group]) high[group] = y
      side[group] = edge
      if (!((group, $3) in layer_seen)) { layer_seen[group, $3] = 1; used[group] = used[group] (used[group] == "" ? "" : ", ") $3 }
      if (lane < 0 && !(group in seen)) { seen[group] = 1; order[++shared] = group }
    }
    END {
      for (lane = 0; lane < 8; lane++) {
        rows = sprintf("%.3f to %.3f", bottom[lane], bottom[lane] + tile_height)
        printf "lane %d symbols: ``sym_valid[%d]``, ``sym_data[%d:%d]``, ``scan_in`` and ``scan_out[%d:%d]``\t%s\t%.3f\t%.3f\t%s\t%s\n", \
          lane, lane, 50 * lane + 49, 50 * lane, 4 * lane + 3, 4 * lane, side["in" lane], low["in" lane], high["in" lane], used["in" lane], rows
        printf "lane %d codes: ``dac_valid[%d]``, ``dac_code[%d:%d]``\t%s\t%.3f\t%.3f\t%s\t%s\n", \
          lane, lane, 200 * lane + 199, 200 * lane, side["out" lane], low["out" lane], high["out" lane], used["out" lane], rows
      }
      for (i = 1; i <= shared; i++) {
        group = order[i]
        printf "``%s``\t%s\t%.3f\t%.3f\t%s\t\n", group, side[group], low[group], high[group], used[group]
      }
    }
  ' "$work/tiles.txt" "$work/top_pins.txt"
} > "$work/pins.tsv"
grep -q $'\tinside\t' "$work/pins.tsv" && fail "a pin of the top lies off the west and east edges"
{
  echo "Measured on the final DEF of $(run_label cem_top "$top_def"). The die is $die_width by $die_height um."
  echo
  list_table < "$work/pins.tsv"
} > "$out/pins.rst"

# budgets from the hand-off constraints, functional mode
budget_table() {
  local sdc=$1
  awk '
    /^# [a-z_]+ reaches the reference register / {
      clock = $2
      for (i = 1; i <= NF; i++) if ($i == "at" && $(i + 2) == "to") { if (!(clock in ss_early)) { ss_early[clock] = $(i + 1); ss_late[clock] = $(i + 3) } else { ff_early[clock] = $(i + 1); ff_late[clock] = $(i + 3) } }
      next
    }
    /^set_(input|output)_delay -clock / {
      kind = $1 == "set_input_delay" ? "in" : "out"
      clock = $3; side = $4; value = $5
      ports = $0
      sub(/.*\[get_ports \{/, "", ports); sub(/\}\].*/, "", ports)
      key = kind " " clock " " ports
      if (!(key in row)) { row[key] = ++rows; keys[rows] = key; what[rows] = kind; clk[rows] = clock; list[rows] = ports }
      r = row[key]
      if (side == "-max") { max[r] = value; budget_max[r] = kind == "in" ? value - ss_late[clock] : value + ss_early[clock] }
      else { min[r] = value; budget_min[r] = kind == "in" ? value - ff_early[clock] : value + ff_late[clock] }
    }
    function rounded(value) { return value < 0 ? -int(-value + 0.5) : int(value + 0.5) }
    # Write bit runs as NAME[first:last].
    function shorten(text,   words, n, i, out, base, bit, last_base, first, last) {
      n = split(text, words, " ")
      out = ""
      for (i = 1; i <= n + 1; i++) {
        base = ""; bit = -1
        if (i <= n && match(words[i], /\[[0-9]+\]$/)) { base = substr(words[i], 1, RSTART - 1); bit = substr(words[i], RSTART + 1, RLENGTH - 2) + 0 }
        if (bit >= 0 && base == last_base && bit == last + 1) { last = bit; continue }
        if (last_base != "") out = out (out == "" ? "" : " ") (first == last ? last_base "[" first "]" : last_base "[" last ":" first "]")
        last_base = ""
        if (bit >= 0) { last_base = base; first = bit; last = bit }
        else if (i <= n) out = out (out == "" ? "" : " ") words[i]
      }
      return out
    }
    END {
      printf "Ports\tDirection\tClock\tBudget, max and min (ps)\tHand-off -max at SS (ps)\tHand-off -min at FF (ps)\n"
      for (r = 1; r <= rows; r++) {
        printf "``%s``\t%s\t``%s``\t%d, %d\t%.1f\t%.1f\n", shorten(list[r]), what[r] == "in" ? "input" : "output", clk[r], rounded(budget_max[r]), rounded(budget_min[r]), max[r], min[r]
      }
    }
  ' "$sdc"
}
{
  echo "From the hand-off constraints of $top_run, functional mode (\`\`cem_top.func.sdc\`\`):"
  echo
  budget_table "$handoff/cem_top/cem_top.func.sdc" | list_table
  echo
  grep '^# clk_.* reaches the reference register' "$handoff/cem_top/cem_top.func.sdc" | sed 's/^# //; s/\(u_[^ ]*\)/``\1``/; s/^\(clk_[a-z]*\)/``\1``/'
  echo
  echo "From the tile's hand-off constraints of $tile_run, which give the budgets that the top meets at each tile:"
  echo
  budget_table "$handoff/cem_tile/cem_tile.func.sdc" | list_table
  echo
  grep '^# clk_.* reaches the reference register' "$handoff/cem_tile/cem_tile.func.sdc" | sed 's/^# //; s/\(u_[^ ]*\)/``\1``/; s/^\(clk_[a-z]*\)/``\1``/'
} > "$out/budgets.rst"

# clocks
clock_rows() {
  awk -F'\t' -v groups="$2" '
    BEGIN {
      count = split(groups, wanted, ",")
      for (i = 1; i <= count; i++) rank[wanted[i]] = i
      split("slow typical fast", corners, " ")
      for (i = 1; i <= 3; i++) order[corners[i]] = i
      tag["slow"] = "SS"; tag["typical"] = "TT"; tag["fast"] = "FF"
      label["clk_core registers"] = "registers of the top"
      label["clk_core tile_registers"] = "registers in the tiles"
      label["clk_core tiles"] = "tile clock pins"
      label["clk_core memories"] = "memory clock pins"
      label["clk_ring registers"] = "registers of the top"
    }
    $1 == "clock" && ($4 " " $5) in rank {
      line[rank[$4 " " $5] * 10 + order[$3]] = sprintf("``%s``\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f", $4, label[$4 " " $5], tag[$3], $6, $7, $8, $9, $9 - $7)
    }
    END { for (key = 10; key < 10 * (count + 1); key++) if (key in line) print line[key] }
  ' "$1"
}
clock_header=$'Clock\tSinks\tCorner\tCount\tEarliest (ps)\tMean (ps)\tLatest (ps)\tSpread (ps)'
{
  echo "Measured with the layout tool on the final databases, one corner a session, on extracted wires and without OCV"
  echo "derates. The top's figures are from $top_run, the tile's from $tile_run."
  echo
  { echo "$clock_header"; clock_rows "$work/cem_top.tsv" "clk_core registers,clk_core tile_registers,clk_core tiles,clk_core memories,clk_ring registers"; } | list_table
  echo
  echo "Inside each tile, from its own clock pin:"
  echo
  { echo "$clock_header"; clock_rows "$work/cem_tile.tsv" "clk_core registers" | sed 's/registers of the top/registers/'; } | list_table
} > "$out/clocks.rst"

# supply grid, from the settings and the top's DEF
setting() { awk -v key="$2" '$1 == "set" && $2 == key { print $3; exit }' "$1"; }
{
  printf 'Layer\tUse\tWidth (um)\tPitch of a pair (um)\tSpacing (um)\n'
  printf 'M9\tvertical straps, the supply pins\t%s\t%s\t%s\n' "$(setting flow/top/settings.tcl m9_width)" "$(setting flow/top/settings.tcl m9_pitch)" "$(setting flow/top/settings.tcl m9_width)"
  printf 'M8\thorizontal straps\t%s\t%s\t%s\n' "$(setting flow/top/settings.tcl m8_width)" "$(setting flow/top/settings.tcl m8_pitch)" "$(setting flow/top/settings.tcl m8_width)"
  printf 'M7\tvertical straps over the whole die\t%s\t%s\t%s\n' "$(setting flow/top/settings.tcl m7_width)" "$(setting flow/top/settings.tcl m7_pitch)" "$(setting flow/top/settings.tcl m7_width)"
  printf 'M6\tthe tiles'"'"' supply pins, horizontal straps\t%s\t%s\t0.096\n' "$(setting flow/tile/settings.tcl m6_width)" "$(setting flow/tile/settings.tcl strap_pitch)"
  printf 'M1, M2\trails on every row\t%s\t0.540\t\n' "$(setting flow/top/settings.tcl rail_width)"
} > "$work/grid.tsv"
awk '($1 == "VDD" || $1 == "VSS") && $3 == "M9" { count[$1]++; if (!($1 in first) || $4 < first[$1]) first[$1] = $4 }
  END { printf "%d %d %.3f %.3f\n", count["VDD"], count["VSS"], first["VDD"], first["VSS"] }' "$work/top_pins.txt" > "$work/m9.txt"
read -r vdd_straps vss_straps vdd_first vss_first < "$work/m9.txt"
((vdd_straps > 0 && vss_straps > 0)) || fail "the top's DEF has no M9 supply pins"
{
  echo "From ``flow/top/settings.tcl`` and ``flow/tile/settings.tcl``, with the M9 pins counted in the final DEF of $top_run:"
  echo "$vdd_straps VDD straps from x = $vdd_first um and $vss_straps VSS straps from x = $vss_first um, each running the whole"
  echo "height of the die."
  echo
  list_table < "$work/grid.tsv"
} > "$out/grid.rst"

# static drop, from each level's sign-off run where that run was made on this layout
{
  printf 'Level\tRun\tVDD drop\tVSS drop\tShare of the 3%%\n'
  for level in "${levels[@]}"; do
    limit=$([[ $level == cem_tile ]] && echo "1.0%" || echo "2.0%")
    signoff=build/signoff/$level
    if [[ -s $signoff/ir/VDD.log && -s $signoff/ir/VSS.log ]] && cmp -s "$signoff/layout/final.def" "$(def_of "$level")"; then
      vdd=$(awk '/^Percentage drop/ { print $4 "%" }' "$signoff/ir/VDD.log")
      vss=$(awk '/^Percentage drop/ { print $4 "%" }' "$signoff/ir/VSS.log")
      when=$(date -u -r "$signoff/ir/VDD.log" '+%Y-%m-%d %H:%M')
      printf '``%s``\tsign-off of %s (build/signoff/%s, %s UTC)\t%s\t%s\t%s\n' "$level" "$(run_of "$level")" "$level" "$when" "${vdd:-none}" "${vss:-none}" "$limit"
    else
      printf '``%s``\tno sign-off results of this layout in build/signoff/%s\t\t\t%s\n' "$level" "$level" "$limit"
    fi
  done
} > "$work/drop.tsv"
{
  list_table < "$work/drop.tsv"
  awk -F'\t' 'NR > 1 && $3 ~ /%$/ { vdd += $3; vss += $4; found++ }
    END { if (found == 2) printf "\nTogether the two levels drop at most %.2f%% on VDD and %.2f%% on VSS, which leaves %.2f%% and %.2f%% of the 3%% unused.\n", vdd, vss, 3 - vdd, 3 - vss }' "$work/drop.tsv"
} > "$out/drop.rst"

# layers and blockages, from the hand-off abstracts
{
  printf 'Level\tSize (um)\tSignal pin layers\tSupply pin layers\tBlocked layers\tBlockages span (um)\n'
  for level in "${levels[@]}"; do
    awk -v level="$level" '
      $1 == "SIZE" { size = $2 " by " $4 }
      obs && $1 == "RECT" {
        if (!spans || $2 < x0) x0 = $2; if (!spans || $3 < y0) y0 = $3
        if (!spans || $4 > x1) x1 = $4; if (!spans || $5 > y1) y1 = $5
        spans = 1
      }
      $1 == "PIN" { pin = $2 }
      $1 == "END" && $2 == pin { pin = "" }
      $1 == "OBS" { obs = 1 }
      obs && $1 == "END" { obs = 0 }
      $1 == "LAYER" {
        layer = $2
        if (obs) { if (!(layer in blocked)) { blocked[layer] = 1; blocks = blocks (blocks == "" ? "" : ", ") layer } }
        else if (pin == "VDD" || pin == "VSS") { if (!(layer in supply)) { supply[layer] = 1; supplies = supplies (supplies == "" ? "" : ", ") layer } }
        else if (pin != "" && !(layer in signal)) { signal[layer] = 1; signals = signals (signals == "" ? "" : ", ") layer }
      }
      END { printf "``%s``\t%s\t%s\t%s\t%s\t(%s, %s) to (%s, %s)\n", level, size, signals, supplies, blocks, x0, y0, x1, y1 }
    ' "$handoff/$level/$level.lef"
  done
} > "$work/layers.tsv"
{
  echo "From the hand-off abstracts (\`\`cem_tile.lef\`\` of $tile_run, \`\`cem_top.lef\`\` of $top_run):"
  echo
  list_table < "$work/layers.tsv"
} > "$out/layers.rst"

# scan chains
{
  printf 'Chains\tFlops each\tClock\n'
  awk -F'\t' '
    FILENAME ~ /cem_tile.tsv$/ && $1 == "chain" { tile[$3] = $4; tiles++ }
    FILENAME ~ /cem_top.tsv$/ && $1 == "chain" { own[$3] = $4; clock[$3] = $5 }
    END {
      for (j = 0; j < tiles; j++) printf "4i + %d, chain %d of tile i (i = 0 to 7)\t%d\t``clk_core``\n", j, j, tile[j]
      for (chain in own) printf "%d, the top'"'"'s own\t%d\t``%s``\n", chain, own[chain], clock[chain]
    }
  ' "$work/cem_tile.tsv" "$work/cem_top.tsv" | sort -n
} > "$work/scan.tsv"
{
  echo "Traced on the final databases of $tile_run and $top_run:"
  echo
  list_table < "$work/scan.tsv"
} > "$out/scan.rst"

# power
{
  printf 'Workload\tTiles (mW)\tTop'"'"'s own cells (mW)\tDesign (mW)\tShare of full load\n'
  awk '
    $1 == "workload" || $1 == "idle" || $1 == "partial" { tiles[$1] = $2; top[$1] = $3; design[$1] = $4 }
    END {
      name["workload"] = "full load (``+test=workload``)"; name["idle"] = "idle (``+test=idle``)"; name["partial"] = "partial load (``+test=partial``)"
      split("workload idle partial", order, " ")
      for (i = 1; i <= 3; i++) { run = order[i]; printf "%s\t%.2f\t%.2f\t%.2f\t%.1f%%\n", name[run], tiles[run], top[run], design[run], 100 * design[run] / design["workload"] }
    }
  ' "$handoff/cem_top/power/summary.txt"
} > "$work/power.tsv"
{
  summary=$handoff/cem_top/power/summary.txt
  echo "Standard-cell power at TT (0.70 V, 25 C), written by the power check of $(date -u -r "$summary" '+%Y-%m-%d %H:%M') UTC on"
  echo "the final netlists of $tile_run and $top_run, and taken into the hand-off by \`\`make handoff-power\`\`."
  echo "$(sed -n 2p "$summary" | sed 's/^# //; s/^./\U&/; s/\(build\/[^ ;]*\)/``\1``/g')."
  echo "Each run's window is $(sed -n 3p "$summary" | sed 's/^# windows: //')."
  echo
  list_table < "$work/power.tsv"
} > "$out/power.rst"

# Splice each block into the guide between its markers.
for block in pins budgets clocks grid drop layers scan power; do
  grep -qx ".. begin figures $block" "$doc" && grep -qx ".. end figures $block" "$doc" || fail "$doc has no markers for the $block figures"
done
awk -v folder="$out" '
  /^\.\. begin figures [a-z]+$/ {
    print
    print ""
    file = folder "/" $4 ".rst"
    while ((getline line < file) > 0) print line
    close(file)
    print ""
    skipping = 1
    next
  }
  /^\.\. end figures [a-z]+$/ { skipping = 0 }
  !skipping
' "$doc" > "$work/guide.rst"
if cmp -s "$work/guide.rst" "$doc"; then
  echo "figures: $doc is up to date"
else
  cp "$work/guide.rst" "$doc"
  echo "figures: updated $doc"
fi
echo "PASS $name: figures of $tile_run and $top_run in $out and $doc, $((SECONDS - started)) s"
