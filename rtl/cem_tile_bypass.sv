// Bypass side path

module cem_tile_bypass
  import cem_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           scan_en,
  input  logic                           capture,
  input  logic                           middle,
  input  logic                           last,
  input  logic [WORD_BITS-1:0]           own_word,
  output logic [CODE_WORD_BITS-1:0]      codes
);

  logic                 capture_clk;
  logic                 middle_clk;
  logic                 last_clk;
  logic [WORD_BITS-1:0] word_3;
  logic [WORD_BITS-1:0] word_4;
  logic [WORD_BITS-1:0] word_5;

  // Carry the valid bypass words to edge 5
  cem_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  cem_clock_gate u_middle_gate (
    .clk         (clk_core),
    .enable      (middle),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  cem_clock_gate u_last_gate (
    .clk         (clk_core),
    .enable      (last),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge capture_clk) begin
    word_3 <= own_word;
  end

  always_ff @(posedge middle_clk) begin
    word_4 <= word_3;
  end

  always_ff @(posedge last_clk) begin
    word_5 <= word_4;
  end

  // Map each symbol to its code
  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : map
    logic [LEVEL_BITS-1:0] level;

    assign level = word_5[symbol * LEVEL_BITS +: LEVEL_BITS];

    always_comb begin
      case (level)
        2'b00:   codes[symbol * CODE_BITS +: CODE_BITS] = -8'sd96;
        2'b01:   codes[symbol * CODE_BITS +: CODE_BITS] = -8'sd32;
        2'b11:   codes[symbol * CODE_BITS +: CODE_BITS] = 8'sd32;
        default: codes[symbol * CODE_BITS +: CODE_BITS] = 8'sd96;
      endcase
    end
  end

endmodule
