# Shared steps of the checks

# List the kit's cell models, which stay where the kit keeps them.
cell_models() {
  local dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
  local file
  for file in asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v; do
    test -s "$dir/$file" || return 1
    echo "$dir/$file"
  done
}

# Copy a netlist for simulation, writing it from its layout database first where needed.
# The kit models its RVT cells only, so LVT and SLVT cells, which share their functions, take the RVT names.
prepare_netlist() {
  local source=$1 out=$2
  case $source in
    *.v)
      test -s "$source" || return 1
      cp "$source" "$out.source"
      ;;
    *.odb)
      test -s "$source" || return 1
      NETLIST_IN=$source NETLIST_OUT=$out.source $LAYOUT scripts/write_check_netlist.tcl > "$out.log" 2>&1 || return 1
      test -s "$out.source" || return 1
      ;;
    *)
      return 1
      ;;
  esac
  sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$out.source" > "$out"
}

# Read a level's spare cell list into a table of name and use (free or used), and print the reason where the list is
# missing, empty or has a line that does not parse. A list of five columns, as release 1.2 writes, holds free cells alone.
spare_table() {
  local list=$1 out=$2
  test -e "$list" || { echo "no spare list at '$list'"; return 1; }
  test -s "$list" || { echo "the spare list $list is empty"; return 1; }
  awk -F'\t' -v list="$list" -v out="$out" '
    function reject(reason) { print "line " FNR " of " list " " reason; failed = 1; exit 1 }
    NR == 1 {
      if ($0 == "name\tmaster\tx_um\ty_um\torientation") columns = 5
      else if ($0 == "name\tmaster\tx_um\ty_um\torientation\tuse") columns = 6
      else reject("is not the header \"name master x_um y_um orientation\", with or without \"use\"")
      printf "" > out
      next
    }
    NF != columns { reject("has " NF " columns, not " columns) }
    $1 !~ /^spare_[A-Za-z0-9_]+$/ { reject("names no spare cell: \"" $1 "\"") }
    $2 !~ /^[A-Za-z0-9_]+$/ { reject("names no master: \"" $2 "\"") }
    $3 !~ /^-?[0-9]+(\.[0-9]+)?$/ || $4 !~ /^-?[0-9]+(\.[0-9]+)?$/ { reject("has no location: \"" $3 "\" \"" $4 "\"") }
    $5 !~ /^F?[NSEW]$/ { reject("has no orientation: \"" $5 "\"") }
    columns == 6 && $6 != "free" && $6 != "used" { reject("has the use \"" $6 "\", neither free nor used") }
    $1 in line { reject("lists " $1 " again, first on line " line[$1]) }
    {
      line[$1] = FNR
      print $1 "\t" (columns == 6 ? $6 : "free") > out
      rows++
    }
    END {
      if (failed) exit 1
      if (!rows) { print "the spare list " list " lists no cells"; exit 1 }
    }
  ' "$list"
}

# Count the used and free cells of a spare table.
spare_counts() {
  awk '$2 == "used" { used++ } $2 == "free" { free++ } END { printf "%d used and %d free", used, free }' "$1"
}

# Match a spare table against the spare cells of a netlist both ways, and print the first cell found in one alone.
spare_netlist_match() {
  local table=$1 list=$2 netlist=$3 label=${4:-$3}
  awk -v list="$list" -v netlist="$label" '
    NR == FNR { listed[$1] = 1; next }
    /^ +[A-Za-z0-9_]+ +\\?spare_[^ ]* +\(/ {
      name = $2
      sub(/^\\/, "", name)
      if (!(name in listed)) { print name " of " netlist " is not in the spare list " list; failed = 1; exit 1 }
      found[name] = 1
    }
    END {
      if (failed) exit 1
      for (name in listed) if (!(name in found)) { print name " of the spare list " list " is not in " netlist; exit 1 }
    }
  ' "$table" "$netlist"
}

# Name the first cell of a spare list with a use (free or used) and a master that matches a pattern, for the self-tests.
spare_list_first() {
  awk -F'\t' -v use="$2" -v master="$3" 'NR > 1 && (NF == 5 ? "free" : $6) == use && $2 ~ master { print $1; exit }' "$1"
}

# Copy a spare list with its use column, setting the use of one cell, or of every cell where the cell is *.
spare_list_marked() {
  local list=$1 cell=$2 use=$3 out=$4
  awk -F'\t' -v OFS='\t' -v cell="$cell" -v use="$use" '
    NR == 1 { if (NF == 5) $0 = $0 OFS "use"; print; next }
    NF == 5 { $0 = $0 OFS "free" }
    cell == "*" || $1 == cell { $6 = use; marked = 1 }
    { print }
    END { exit !marked }' "$list" > "$out"
}

# Copy a spare list without one cell.
spare_list_without() {
  local list=$1 cell=$2 out=$3
  awk -F'\t' -v cell="$cell" '$1 == cell { found = 1; next } { print } END { exit !found }' "$list" > "$out"
}
