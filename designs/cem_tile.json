{
  "top": "cem_tile",
  "files": [
    "rtl/cem_pkg.sv",
    "rtl/cem_clock_gate.sv",
    "rtl/cem_tile*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cem_tb",
    "files": [
      "rtl/cem_sync.sv",
      "rtl/cem_reset_sync.sv",
      "rtl/cem_hist_ram.sv",
      "rtl/cem_prof_ram.sv",
      "rtl/cem_input_regs.sv",
      "rtl/cem_feeder.sv",
      "rtl/cem_history_pointer.sv",
      "rtl/cem_loader_slice.sv",
      "rtl/cem_loader.sv",
      "rtl/cem_config.sv",
      "rtl/cem_ring.sv",
      "rtl/cem_top.sv",
      "rtl/models/fakeregfile_64x64.sv",
      "rtl/models/fakeram7_64x256.sv",
      "model/cem_model_pkg.sv",
      "tb/cem_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=swaps",
      "+test=edges",
      "+test=ring",
      "+test=resets"
    ],
    "instance": "dut.u_tile_3"
  },
  "spec": "doc/spec.rst",
  "model": "model/cem_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "constraints/cem_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gbaud",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
