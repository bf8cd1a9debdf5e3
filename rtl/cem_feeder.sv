// Tile feeders

module cem_feeder
  import cem_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [LANES-1:0]           in_valid,
  input  logic [LANES*WORD_BITS-1:0] in_data,
  input  logic [LANES-1:0]           lo_enable,
  input  logic [LANES-1:0]           hi_enable,
  output logic [LANES-1:0]           own_valid,
  output logic [LANES*WORD_BITS-1:0] own_data,
  output logic [LANES-1:0]           lo_valid,
  output logic [LANES*WORD_BITS-1:0] lo_data,
  output logic [LANES-1:0]           hi_valid,
  output logic [LANES*WORD_BITS-1:0] hi_data
);

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane

    logic own_copy_valid;
    logic [WORD_BITS-1:0] own_copy;
    logic own_enable;
    logic own_clk;

    // copy the lane's own word
    assign own_enable = in_valid[lane] | own_copy_valid | !rst_n;

    cem_clock_gate u_own_gate (
      .clk         (clk),
      .enable      (own_enable),
      .test_enable (scan_en),
      .gated_clk   (own_clk)
    );

    always_ff @(posedge own_clk) begin
      own_copy_valid <= in_valid[lane];
      own_copy <= in_data[lane*WORD_BITS +: WORD_BITS];
    end

    assign own_valid[lane] = own_copy_valid;
    assign own_data[lane*WORD_BITS +: WORD_BITS] = own_copy;

    // Copy a neighbour's word only while the tile's profile uses that side.
    // The loader raises the enable at the edge that loads a new profile, so
    // the word ahead of the profile's first word is also current.
    if (lane == 0) begin : gen_lo_edge
      logic unused_enable;
      assign unused_enable = lo_enable[lane];
      assign lo_valid[lane] = 1'b0;
      assign lo_data[lane*WORD_BITS +: WORD_BITS] = '0;
    end else begin : gen_lo_copy
      logic copy_valid;
      logic [WORD_BITS-1:0] copy;
      logic copy_enable;
      logic copy_clk;

      assign copy_enable = (lo_enable[lane] & (in_valid[lane-1] | copy_valid)) | !rst_n;

      cem_clock_gate u_lo_gate (
        .clk         (clk),
        .enable      (copy_enable),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
      );

      always_ff @(posedge copy_clk) begin
        copy_valid <= in_valid[lane-1];
        copy <= in_data[(lane-1)*WORD_BITS +: WORD_BITS];
      end

      assign lo_valid[lane] = copy_valid;
      assign lo_data[lane*WORD_BITS +: WORD_BITS] = copy;
    end

    if (lane == LANES - 1) begin : gen_hi_edge
      logic unused_enable;
      assign unused_enable = hi_enable[lane];
      assign hi_valid[lane] = 1'b0;
      assign hi_data[lane*WORD_BITS +: WORD_BITS] = '0;
    end else begin : gen_hi_copy
      logic copy_valid;
      logic [WORD_BITS-1:0] copy;
      logic copy_enable;
      logic copy_clk;

      assign copy_enable = (hi_enable[lane] & (in_valid[lane+1] | copy_valid)) | !rst_n;

      cem_clock_gate u_hi_gate (
        .clk         (clk),
        .enable      (copy_enable),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
      );

      always_ff @(posedge copy_clk) begin
        copy_valid <= in_valid[lane+1];
        copy <= in_data[(lane+1)*WORD_BITS +: WORD_BITS];
      end

      assign hi_valid[lane] = copy_valid;
      assign hi_data[lane*WORD_BITS +: WORD_BITS] = copy;
    end

  end

endmodule
