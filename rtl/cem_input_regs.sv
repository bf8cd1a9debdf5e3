// Input port registers

module cem_input_regs
  import cem_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [LANES-1:0]               sym_valid,
  input  logic [LANES*WORD_BITS-1:0]     sym_data,
  output logic [LANES-1:0]               in_valid,
  output logic [LANES*WORD_BITS-1:0]     in_data,
  output logic [LANES*HIST_BITS-1:0]     hist_entry
);

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane

    logic word_valid;
    logic [WORD_BITS-1:0] word;
    logic word_enable;
    logic word_clk;
    logic last_enable;
    logic last_clk;
    logic last_valid;
    logic [1:0] last_symbol;

    // capture a valid word, or drop the valid bit of a held one
    assign word_enable = sym_valid[lane] | word_valid | !rst_n;

    cem_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_valid <= 1'b0;
        word <= '0;
      end else begin
        word_valid <= sym_valid[lane];
        word <= sym_data[lane*WORD_BITS +: WORD_BITS];
      end
    end

    assign in_valid[lane] = word_valid;
    assign in_data[lane*WORD_BITS +: WORD_BITS] = word;

    // keep the previous word's last symbol and valid bit
    assign last_enable = word_valid | last_valid | !rst_n;

    cem_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (last_enable),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk) begin
      if (!rst_n) begin
        last_valid <= 1'b0;
        last_symbol <= '0;
      end else begin
        last_valid <= word_valid;
        last_symbol <= word[WORD_BITS-2 +: 2];
      end
    end

    // form the history entry
    assign hist_entry[lane*HIST_BITS +: HIST_BITS] = {last_valid, last_symbol, word_valid, word};

  end

endmodule
