{
  "top": "cem_tile",
  "files": [
    "build/eco2/src/rtl/cem_pkg.sv",
    "build/eco2/src/rtl/cem_clock_gate.sv",
    "build/eco2/src/rtl/cem_tile*.sv"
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
      "build/eco2/src/rtl/cem_sync.sv",
      "build/eco2/src/rtl/cem_reset_sync.sv",
      "build/eco2/src/rtl/cem_hist_ram.sv",
      "build/eco2/src/rtl/cem_prof_ram.sv",
      "build/eco2/src/rtl/cem_input_regs.sv",
      "build/eco2/src/rtl/cem_feeder.sv",
      "build/eco2/src/rtl/cem_history_pointer.sv",
      "build/eco2/src/rtl/cem_loader_slice.sv",
      "build/eco2/src/rtl/cem_loader.sv",
      "build/eco2/src/rtl/cem_config.sv",
      "build/eco2/src/rtl/cem_ring.sv",
      "build/eco2/src/rtl/cem_top.sv",
      "build/eco2/src/rtl/models/fakeregfile_64x64.sv",
      "build/eco2/src/rtl/models/fakeram7_64x256.sv",
      "build/eco2/src/model/cem_model_pkg.sv",
      "build/eco2/src/tb/cem_tb.sv"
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
      "+test=saturation",
      "+test=ring",
      "+test=resets",
      "+test=first_load"
    ],
    "instance": "dut.u_tile_3"
  },
  "spec": "build/eco2/src/doc/spec.rst",
  "model": "build/eco2/src/model/cem_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/release_1p2.tcl",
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
