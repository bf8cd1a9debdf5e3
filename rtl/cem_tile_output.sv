// Code select and output port registers

module cem_tile_output
  import cem_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         scan_en,
  input  logic                         active,
  input  logic                         mapped,
  input  logic                         valid,
  input  logic [CODE_WORD_BITS-1:0]    filtered_codes,
  input  logic [CODE_WORD_BITS-1:0]    bypass_codes,
  output logic                         dac_valid,
  output logic [CODE_WORD_BITS-1:0]    dac_code
);

  logic                      live;
  logic                      live_6;
  logic                      valid_6;
  logic                      code_enable;
  logic                      code_loaded;
  logic                      code_clk;
  logic                      port_clk;
  logic [CODE_WORD_BITS-1:0] selected;
  logic [CODE_WORD_BITS-1:0] code_6;

  // Select the codes of the word at edge 5
  // A word that is neither filtered nor a valid bypass word gives zero codes.
  assign live = active | mapped;
  assign selected = ({CODE_WORD_BITS{active}} & filtered_codes) | ({CODE_WORD_BITS{mapped}} & bypass_codes);

  // Load the code register while codes are live and once more to clear it
  assign code_enable = live | live_6 | ~rst_core_n;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      live_6 <= 1'b0;
      valid_6 <= 1'b0;
      code_loaded <= 1'b0;
      dac_valid <= 1'b0;
    end else begin
      live_6 <= live;
      valid_6 <= valid;
      code_loaded <= code_enable;
      dac_valid <= valid_6;
    end
  end

  cem_clock_gate u_code_gate (
    .clk         (clk_core),
    .enable      (code_enable),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  // Clear the codes at once in reset, so the port reads zero while reset is held.
  always_ff @(posedge code_clk) begin
    if (!rst_core_n) begin
      code_6 <= '0;
    end else begin
      code_6 <= selected;
    end
  end

  // Follow the code register at the port
  cem_clock_gate u_port_gate (
    .clk         (clk_core),
    .enable      (code_loaded | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_core_n) begin
      dac_code <= '0;
    end else begin
      dac_code <= code_6;
    end
  end

endmodule
