// Profile loader

module cem_loader
  import cem_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            swap_write,
  input  logic [LANES-1:0]                swap_mask,
  input  logic [4:0]                      swap_index,
  input  logic [LANES/2-1:0]            ring_request,
  input  logic                            ring_write,
  input  logic [5:0]                      ring_addr,
  output logic [LANES/2-1:0]            ring_grant,
  output logic [LANES/2-1:0]            ring_read_valid,
  output logic [LANES/2-1:0]            mem_enable,
  output logic [LANES/2-1:0]            mem_write,
  output logic [LANES/2*6-1:0]          mem_addr,
  input  logic [LANES/2*PROF_BITS-1:0]  mem_read_data,
  output logic [LANES-1:0]                swap_pending,
  output logic [LANES*5-1:0]              last_index,
  output logic [LANES-1:0]                loaded,
  output logic [LANES*6-1:0]              reflection_delay,
  output logic [LANES-1:0]                lo_enable,
  output logic [LANES-1:0]                hi_enable,
  output logic [LANES/2*PROF_TILE_BITS-1:0] prof_data,
  output logic [LANES-1:0]                prof_load
);

  for (genvar pair = 0; pair < LANES / 2; pair++) begin : gen_pair
    cem_loader_slice u_slice (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .swap_write       (swap_write),
      .swap_mask        (swap_mask[pair*2 +: 2]),
      .swap_index       (swap_index),
      .ring_request     (ring_request[pair]),
      .ring_write       (ring_write),
      .ring_addr        (ring_addr),
      .ring_grant       (ring_grant[pair]),
      .ring_read_valid  (ring_read_valid[pair]),
      .mem_enable       (mem_enable[pair]),
      .mem_write        (mem_write[pair]),
      .mem_addr         (mem_addr[pair*6 +: 6]),
      .mem_read_data    (mem_read_data[pair*PROF_BITS +: PROF_BITS]),
      .swap_pending     (swap_pending[pair*2 +: 2]),
      .last_index       (last_index[pair*10 +: 10]),
      .loaded           (loaded[pair*2 +: 2]),
      .reflection_delay (reflection_delay[pair*12 +: 12]),
      .lo_enable        (lo_enable[pair*2 +: 2]),
      .hi_enable        (hi_enable[pair*2 +: 2]),
      .prof_data        (prof_data[pair*PROF_TILE_BITS +: PROF_TILE_BITS]),
      .prof_load        (prof_load[pair*2 +: 2])
    );
  end

endmodule
