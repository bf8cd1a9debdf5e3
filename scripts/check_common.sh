# Shared steps of the simulation checks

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
