// Tile input registers at edge 2

module cem_tile_input
  import cem_pkg::*;
(
  input  logic                                     clk_core,
  input  logic                                     rst_core_n,
  input  logic                                     scan_en,
  input  logic                                     sym_valid,
  input  logic [WORD_BITS-1:0]                     sym_data,
  input  logic                                     nbr_lo_valid,
  input  logic [WORD_BITS-1:0]                     nbr_lo_data,
  input  logic                                     nbr_hi_valid,
  input  logic [WORD_BITS-1:0]                     nbr_hi_data,
  input  logic [HIST_BITS-1:0]                     hist_data,
  input  logic                                     own_previous_needed,
  input  logic                                     lo_word_needed,
  input  logic                                     lo_previous_needed,
  input  logic                                     hi_word_needed,
  input  logic                                     hi_previous_needed,
  input  logic                                     history_needed,
  output logic [WORD_BITS-1:0]                     own_word,
  output logic                                     own_valid,
  output logic [LEVEL_BITS*OWN_PREVIOUS-1:0]       own_previous,
  output logic                                     own_previous_valid,
  output logic [WORD_BITS-1:0]                     lo_word,
  output logic                                     lo_valid,
  output logic [LEVEL_BITS*NEIGHBOUR_PREVIOUS-1:0] lo_previous,
  output logic                                     lo_previous_valid,
  output logic [WORD_BITS-1:0]                     hi_word,
  output logic                                     hi_valid,
  output logic [LEVEL_BITS*NEIGHBOUR_PREVIOUS-1:0] hi_previous,
  output logic                                     hi_previous_valid,
  output logic [HIST_BITS-1:0]                     history
);

  logic own_clk;
  logic own_previous_clk;
  logic lo_clk;
  logic lo_previous_clk;
  logic hi_clk;
  logic hi_previous_clk;
  logic history_clk;

  // Track the valid bits
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      own_valid <= 1'b0;
      own_previous_valid <= 1'b0;
      lo_valid <= 1'b0;
      lo_previous_valid <= 1'b0;
      hi_valid <= 1'b0;
      hi_previous_valid <= 1'b0;
    end else begin
      own_valid <= sym_valid;
      own_previous_valid <= own_valid;
      lo_valid <= nbr_lo_valid;
      lo_previous_valid <= lo_valid;
      hi_valid <= nbr_hi_valid;
      hi_previous_valid <= hi_valid;
    end
  end

  // Capture the own word
  cem_clock_gate u_own_gate (
    .clk         (clk_core),
    .enable      (sym_valid),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_word <= sym_data;
  end

  // Keep the newest symbols of the previous own word
  cem_clock_gate u_own_previous_gate (
    .clk         (clk_core),
    .enable      (own_valid & own_previous_needed),
    .test_enable (scan_en),
    .gated_clk   (own_previous_clk)
  );

  always_ff @(posedge own_previous_clk) begin
    own_previous <= own_word[WORD_BITS-1 -: LEVEL_BITS*OWN_PREVIOUS];
  end

  // Capture the lo neighbour
  cem_clock_gate u_lo_gate (
    .clk         (clk_core),
    .enable      (nbr_lo_valid & lo_word_needed),
    .test_enable (scan_en),
    .gated_clk   (lo_clk)
  );

  always_ff @(posedge lo_clk) begin
    lo_word <= nbr_lo_data;
  end

  cem_clock_gate u_lo_previous_gate (
    .clk         (clk_core),
    .enable      (lo_valid & lo_previous_needed),
    .test_enable (scan_en),
    .gated_clk   (lo_previous_clk)
  );

  always_ff @(posedge lo_previous_clk) begin
    lo_previous <= lo_word[WORD_BITS-1 -: LEVEL_BITS*NEIGHBOUR_PREVIOUS];
  end

  // Capture the hi neighbour
  cem_clock_gate u_hi_gate (
    .clk         (clk_core),
    .enable      (nbr_hi_valid & hi_word_needed),
    .test_enable (scan_en),
    .gated_clk   (hi_clk)
  );

  always_ff @(posedge hi_clk) begin
    hi_word <= nbr_hi_data;
  end

  cem_clock_gate u_hi_previous_gate (
    .clk         (clk_core),
    .enable      (hi_valid & hi_previous_needed),
    .test_enable (scan_en),
    .gated_clk   (hi_previous_clk)
  );

  always_ff @(posedge hi_previous_clk) begin
    hi_previous <= hi_word[WORD_BITS-1 -: LEVEL_BITS*NEIGHBOUR_PREVIOUS];
  end

  // Capture the history entry
  cem_clock_gate u_history_gate (
    .clk         (clk_core),
    .enable      (history_needed),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= hist_data;
  end

endmodule
