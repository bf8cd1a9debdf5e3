// Dasyure-CEM top level

module cem_top
  import cem_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            clk_ring,
  input  logic                            rst_core_n,
  input  logic                            rst_ring_n,

  // symbols and codes
  input  logic [LANES-1:0]                sym_valid,
  input  logic [LANES*WORD_BITS-1:0]      sym_data,
  output logic [LANES-1:0]                dac_valid,
  output logic [LANES*CODE_WORD_BITS-1:0] dac_code,

  // configuration ring
  input  logic                            ring_in,
  input  logic                            ring_shift,
  input  logic                            ring_update,
  output logic                            ring_out,

  // scan
  input  logic                            scan_en,
  input  logic [TOP_CHAINS-1:0]           scan_in,
  output logic [TOP_CHAINS-1:0]           scan_out
);

  localparam int PAIRS = LANES / 2;
  localparam int TILE_SCAN_BITS = LANES * TILE_CHAINS;

  logic core_rst_n;
  logic ring_rst_n;
  logic [LANES-1:0] in_valid;
  logic [LANES*WORD_BITS-1:0] in_data;
  logic [LANES*HIST_BITS-1:0] hist_entry;
  logic [LANES-1:0] own_valid;
  logic [LANES*WORD_BITS-1:0] own_data;
  logic [LANES-1:0] lo_valid;
  logic [LANES*WORD_BITS-1:0] lo_data;
  logic [LANES-1:0] hi_valid;
  logic [LANES*WORD_BITS-1:0] hi_data;
  logic [LANES-1:0] lo_enable;
  logic [LANES-1:0] hi_enable;
  logic [LANES*6-1:0] hist_write_addr;
  logic [LANES*6-1:0] hist_read_addr;
  logic [LANES*HIST_BITS-1:0] hist_data;
  logic [LANES*6-1:0] reflection_delay;
  logic [PAIRS-1:0] prof_enable;
  logic [PAIRS-1:0] prof_write;
  logic [PAIRS*6-1:0] prof_addr;
  logic [PAIRS*PROF_BITS-1:0] prof_read_data;
  logic [PAIRS*PROF_TILE_BITS-1:0] prof_data;
  logic [LANES-1:0] prof_load;
  logic [LANES-1:0] lane_bypass;
  logic swap_write;
  logic [LANES-1:0] swap_mask;
  logic [4:0] swap_index;
  logic [LANES-1:0] swap_pending;
  logic [LANES*5-1:0] last_index;
  logic [LANES-1:0] loaded;
  logic [PAIRS-1:0] mem_request;
  logic mem_request_write;
  logic [5:0] mem_request_addr;
  logic [PAIRS-1:0] mem_grant;
  logic [PAIRS-1:0] mem_read_valid;
  logic ring_req;
  logic ring_ack;
  logic response_aborted;
  logic [PROF_BITS-1:0] transfer_data;
  logic [RING_ADDR_BITS-1:0] command_addr;
  logic command_write;
  logic [PROF_BITS-1:0] command_data;
  logic [TOP_CHAINS-TILE_SCAN_BITS-1:0] unused_scan_in;

  // synchronize the resets
  cem_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (core_rst_n)
  );

  cem_reset_sync u_ring_reset_sync (
    .clk         (clk_ring),
    .async_rst_n (rst_ring_n),
    .sync_rst_n  (ring_rst_n)
  );

  // register the symbol inputs (edge 0)
  cem_input_regs u_input_regs (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .hist_entry (hist_entry)
  );

  // feed each tile its word and both neighbours (edge 1)
  cem_feeder u_feeder (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .lo_enable (lo_enable),
    .hi_enable (hi_enable),
    .own_valid (own_valid),
    .own_data  (own_data),
    .lo_valid  (lo_valid),
    .lo_data   (lo_data),
    .hi_valid  (hi_valid),
    .hi_data   (hi_data)
  );

  // point into the history memories
  cem_history_pointer u_history_pointer (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .reflection_delay (reflection_delay),
    .write_addr       (hist_write_addr),
    .read_addr        (hist_read_addr)
  );

  // history memories
  cem_hist_ram u_hist_0 (
    .clk        (clk_core),
    .write_addr (hist_write_addr[0*6 +: 6]),
    .write_data (hist_entry[0*HIST_BITS +: HIST_BITS]),
    .read_addr  (hist_read_addr[0*6 +: 6]),
    .read_data  (hist_data[0*HIST_BITS +: HIST_BITS])
  );

  cem_hist_ram u_hist_1 (
    .clk        (clk_core),
    .write_addr (hist_write_addr[1*6 +: 6]),
    .write_data (hist_entry[1*HIST_BITS +: HIST_BITS]),
    .read_addr  (hist_read_addr[1*6 +: 6]),
    .read_data  (hist_data[1*HIST_BITS +: HIST_BITS])
  );

  cem_hist_ram u_hist_2 (
    .clk        (clk_core),
    .write_addr (hist_write_addr[2*6 +: 6]),
    .write_data (hist_entry[2*HIST_BITS +: HIST_BITS]),
    .read_addr  (hist_read_addr[2*6 +: 6]),
    .read_data  (hist_data[2*HIST_BITS +: HIST_BITS])
  );

  cem_hist_ram u_hist_3 (
    .clk        (clk_core),
    .write_addr (hist_write_addr[3*6 +: 6]),
    .write_data (hist_entry[3*HIST_BITS +: HIST_BITS]),
    .read_addr  (hist_read_addr[3*6 +: 6]),
    .read_data  (hist_data[3*HIST_BITS +: HIST_BITS])
  );

  cem_hist_ram u_hist_4 (
    .clk        (clk_core),
    .write_addr (hist_write_addr[4*6 +: 6]),
    .write_data (hist_entry[4*HIST_BITS +: HIST_BITS]),
    .read_addr  (hist_read_addr[4*6 +: 6]),
    .read_data  (hist_data[4*HIST_BITS +: HIST_BITS])
  );

  cem_hist_ram u_hist_5 (
    .clk        (clk_core),
    .write_addr (hist_write_addr[5*6 +: 6]),
    .write_data (hist_entry[5*HIST_BITS +: HIST_BITS]),
    .read_addr  (hist_read_addr[5*6 +: 6]),
    .read_data  (hist_data[5*HIST_BITS +: HIST_BITS])
  );

  cem_hist_ram u_hist_6 (
    .clk        (clk_core),
    .write_addr (hist_write_addr[6*6 +: 6]),
    .write_data (hist_entry[6*HIST_BITS +: HIST_BITS]),
    .read_addr  (hist_read_addr[6*6 +: 6]),
    .read_data  (hist_data[6*HIST_BITS +: HIST_BITS])
  );

  cem_hist_ram u_hist_7 (
    .clk        (clk_core),
    .write_addr (hist_write_addr[7*6 +: 6]),
    .write_data (hist_entry[7*HIST_BITS +: HIST_BITS]),
    .read_addr  (hist_read_addr[7*6 +: 6]),
    .read_data  (hist_data[7*HIST_BITS +: HIST_BITS])
  );

  // load profiles and serve ring accesses to the profile memories
  cem_loader u_loader (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .swap_write       (swap_write),
    .swap_mask        (swap_mask),
    .swap_index       (swap_index),
    .ring_request     (mem_request),
    .ring_write       (mem_request_write),
    .ring_addr        (mem_request_addr),
    .ring_grant       (mem_grant),
    .ring_read_valid  (mem_read_valid),
    .mem_enable       (prof_enable),
    .mem_write        (prof_write),
    .mem_addr         (prof_addr),
    .mem_read_data    (prof_read_data),
    .swap_pending     (swap_pending),
    .last_index       (last_index),
    .loaded           (loaded),
    .reflection_delay (reflection_delay),
    .lo_enable        (lo_enable),
    .hi_enable        (hi_enable),
    .prof_data        (prof_data),
    .prof_load        (prof_load)
  );

  // profile memories
  cem_prof_ram u_prof_0 (
    .clk        (clk_core),
    .enable     (prof_enable[0]),
    .write      (prof_write[0]),
    .addr       (prof_addr[0*6 +: 6]),
    .write_data (transfer_data),
    .read_data  (prof_read_data[0*PROF_BITS +: PROF_BITS])
  );

  cem_prof_ram u_prof_1 (
    .clk        (clk_core),
    .enable     (prof_enable[1]),
    .write      (prof_write[1]),
    .addr       (prof_addr[1*6 +: 6]),
    .write_data (transfer_data),
    .read_data  (prof_read_data[1*PROF_BITS +: PROF_BITS])
  );

  cem_prof_ram u_prof_2 (
    .clk        (clk_core),
    .enable     (prof_enable[2]),
    .write      (prof_write[2]),
    .addr       (prof_addr[2*6 +: 6]),
    .write_data (transfer_data),
    .read_data  (prof_read_data[2*PROF_BITS +: PROF_BITS])
  );

  cem_prof_ram u_prof_3 (
    .clk        (clk_core),
    .enable     (prof_enable[3]),
    .write      (prof_write[3]),
    .addr       (prof_addr[3*6 +: 6]),
    .write_data (transfer_data),
    .read_data  (prof_read_data[3*PROF_BITS +: PROF_BITS])
  );

  // execute ring commands in the core
  cem_config u_config (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ring_req          (ring_req),
    .command_addr      (command_addr),
    .command_write     (command_write),
    .command_data      (command_data),
    .ring_ack          (ring_ack),
    .response_aborted  (response_aborted),
    .transfer_data     (transfer_data),
    .lane_bypass       (lane_bypass),
    .swap_write        (swap_write),
    .swap_mask         (swap_mask),
    .swap_index        (swap_index),
    .mem_request       (mem_request),
    .mem_request_write (mem_request_write),
    .mem_request_addr  (mem_request_addr),
    .mem_grant         (mem_grant),
    .mem_read_valid    (mem_read_valid),
    .mem_read_data     (prof_read_data),
    .swap_pending      (swap_pending),
    .last_index        (last_index),
    .loaded            (loaded)
  );

  // configuration ring
  cem_ring u_ring (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
    .scan_en         (scan_en),
    .ring_in         (ring_in),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_out        (ring_out),
    .core_rst_n      (core_rst_n),
    .ring_ack        (ring_ack),
    .response_aborted (response_aborted),
    .transfer_data   (transfer_data),
    .ring_req        (ring_req),
    .command_addr    (command_addr),
    .command_write   (command_write),
    .command_data    (command_data)
  );

  // lane tiles, lane 0 at the north
  cem_tile u_tile_0 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .sym_valid    (own_valid[0]),
    .sym_data     (own_data[0*WORD_BITS +: WORD_BITS]),
    .nbr_lo_valid (lo_valid[0]),
    .nbr_lo_data  (lo_data[0*WORD_BITS +: WORD_BITS]),
    .nbr_hi_valid (hi_valid[0]),
    .nbr_hi_data  (hi_data[0*WORD_BITS +: WORD_BITS]),
    .hist_data    (hist_data[0*HIST_BITS +: HIST_BITS]),
    .prof_data    (prof_data[0*PROF_TILE_BITS +: PROF_TILE_BITS]),
    .prof_load    (prof_load[0]),
    .ctl_bypass   (lane_bypass[0]),
    .dac_valid    (dac_valid[0]),
    .dac_code     (dac_code[0*CODE_WORD_BITS +: CODE_WORD_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  cem_tile u_tile_1 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .sym_valid    (own_valid[1]),
    .sym_data     (own_data[1*WORD_BITS +: WORD_BITS]),
    .nbr_lo_valid (lo_valid[1]),
    .nbr_lo_data  (lo_data[1*WORD_BITS +: WORD_BITS]),
    .nbr_hi_valid (hi_valid[1]),
    .nbr_hi_data  (hi_data[1*WORD_BITS +: WORD_BITS]),
    .hist_data    (hist_data[1*HIST_BITS +: HIST_BITS]),
    .prof_data    (prof_data[0*PROF_TILE_BITS +: PROF_TILE_BITS]),
    .prof_load    (prof_load[1]),
    .ctl_bypass   (lane_bypass[1]),
    .dac_valid    (dac_valid[1]),
    .dac_code     (dac_code[1*CODE_WORD_BITS +: CODE_WORD_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  cem_tile u_tile_2 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .sym_valid    (own_valid[2]),
    .sym_data     (own_data[2*WORD_BITS +: WORD_BITS]),
    .nbr_lo_valid (lo_valid[2]),
    .nbr_lo_data  (lo_data[2*WORD_BITS +: WORD_BITS]),
    .nbr_hi_valid (hi_valid[2]),
    .nbr_hi_data  (hi_data[2*WORD_BITS +: WORD_BITS]),
    .hist_data    (hist_data[2*HIST_BITS +: HIST_BITS]),
    .prof_data    (prof_data[1*PROF_TILE_BITS +: PROF_TILE_BITS]),
    .prof_load    (prof_load[2]),
    .ctl_bypass   (lane_bypass[2]),
    .dac_valid    (dac_valid[2]),
    .dac_code     (dac_code[2*CODE_WORD_BITS +: CODE_WORD_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  cem_tile u_tile_3 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .sym_valid    (own_valid[3]),
    .sym_data     (own_data[3*WORD_BITS +: WORD_BITS]),
    .nbr_lo_valid (lo_valid[3]),
    .nbr_lo_data  (lo_data[3*WORD_BITS +: WORD_BITS]),
    .nbr_hi_valid (hi_valid[3]),
    .nbr_hi_data  (hi_data[3*WORD_BITS +: WORD_BITS]),
    .hist_data    (hist_data[3*HIST_BITS +: HIST_BITS]),
    .prof_data    (prof_data[1*PROF_TILE_BITS +: PROF_TILE_BITS]),
    .prof_load    (prof_load[3]),
    .ctl_bypass   (lane_bypass[3]),
    .dac_valid    (dac_valid[3]),
    .dac_code     (dac_code[3*CODE_WORD_BITS +: CODE_WORD_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  cem_tile u_tile_4 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .sym_valid    (own_valid[4]),
    .sym_data     (own_data[4*WORD_BITS +: WORD_BITS]),
    .nbr_lo_valid (lo_valid[4]),
    .nbr_lo_data  (lo_data[4*WORD_BITS +: WORD_BITS]),
    .nbr_hi_valid (hi_valid[4]),
    .nbr_hi_data  (hi_data[4*WORD_BITS +: WORD_BITS]),
    .hist_data    (hist_data[4*HIST_BITS +: HIST_BITS]),
    .prof_data    (prof_data[2*PROF_TILE_BITS +: PROF_TILE_BITS]),
    .prof_load    (prof_load[4]),
    .ctl_bypass   (lane_bypass[4]),
    .dac_valid    (dac_valid[4]),
    .dac_code     (dac_code[4*CODE_WORD_BITS +: CODE_WORD_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  cem_tile u_tile_5 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .sym_valid    (own_valid[5]),
    .sym_data     (own_data[5*WORD_BITS +: WORD_BITS]),
    .nbr_lo_valid (lo_valid[5]),
    .nbr_lo_data  (lo_data[5*WORD_BITS +: WORD_BITS]),
    .nbr_hi_valid (hi_valid[5]),
    .nbr_hi_data  (hi_data[5*WORD_BITS +: WORD_BITS]),
    .hist_data    (hist_data[5*HIST_BITS +: HIST_BITS]),
    .prof_data    (prof_data[2*PROF_TILE_BITS +: PROF_TILE_BITS]),
    .prof_load    (prof_load[5]),
    .ctl_bypass   (lane_bypass[5]),
    .dac_valid    (dac_valid[5]),
    .dac_code     (dac_code[5*CODE_WORD_BITS +: CODE_WORD_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  cem_tile u_tile_6 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .sym_valid    (own_valid[6]),
    .sym_data     (own_data[6*WORD_BITS +: WORD_BITS]),
    .nbr_lo_valid (lo_valid[6]),
    .nbr_lo_data  (lo_data[6*WORD_BITS +: WORD_BITS]),
    .nbr_hi_valid (hi_valid[6]),
    .nbr_hi_data  (hi_data[6*WORD_BITS +: WORD_BITS]),
    .hist_data    (hist_data[6*HIST_BITS +: HIST_BITS]),
    .prof_data    (prof_data[3*PROF_TILE_BITS +: PROF_TILE_BITS]),
    .prof_load    (prof_load[6]),
    .ctl_bypass   (lane_bypass[6]),
    .dac_valid    (dac_valid[6]),
    .dac_code     (dac_code[6*CODE_WORD_BITS +: CODE_WORD_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  cem_tile u_tile_7 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .sym_valid    (own_valid[7]),
    .sym_data     (own_data[7*WORD_BITS +: WORD_BITS]),
    .nbr_lo_valid (lo_valid[7]),
    .nbr_lo_data  (lo_data[7*WORD_BITS +: WORD_BITS]),
    .nbr_hi_valid (hi_valid[7]),
    .nbr_hi_data  (hi_data[7*WORD_BITS +: WORD_BITS]),
    .hist_data    (hist_data[7*HIST_BITS +: HIST_BITS]),
    .prof_data    (prof_data[3*PROF_TILE_BITS +: PROF_TILE_BITS]),
    .prof_load    (prof_load[7]),
    .ctl_bypass   (lane_bypass[7]),
    .dac_valid    (dac_valid[7]),
    .dac_code     (dac_code[7*CODE_WORD_BITS +: CODE_WORD_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

  // tie off the top's own chains until stitching
  assign scan_out[TOP_CHAINS-1:TILE_SCAN_BITS] = '0;
  assign unused_scan_in = scan_in[TOP_CHAINS-1:TILE_SCAN_BITS];

endmodule
