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

  localparam int LOW_BITS = 6;
  localparam int HIGH_BITS = CODE_BITS - LOW_BITS;

  logic                            live;
  logic                            filtered_6;
  logic                            mapped_6;
  logic                            live_6;
  logic                            valid_6;
  logic                            code_enable;
  logic                            code_loaded;
  logic                            low_enable;
  logic                            low_loaded;
  logic                            code_clk;
  logic                            code_low_clk;
  logic                            port_clk;
  logic                            port_low_clk;
  logic [CODE_WORD_BITS-1:0]       selected;
  logic [SYMBOLS*HIGH_BITS-1:0]    selected_high;
  logic [SYMBOLS*LOW_BITS-1:0]     selected_low;
  logic [SYMBOLS*HIGH_BITS-1:0]    code_high_6;
  logic [SYMBOLS*LOW_BITS-1:0]     code_low_6;
  logic [SYMBOLS*HIGH_BITS-1:0]    dac_high;
  logic [SYMBOLS*LOW_BITS-1:0]     dac_low;

  // Select the codes of the word at edge 5
  // A word that is neither filtered nor a valid bypass word gives zero codes.
  assign live = active | mapped;
  assign selected = ({CODE_WORD_BITS{active}} & filtered_codes) | ({CODE_WORD_BITS{mapped}} & bypass_codes);

  // Split each code into its high and low bits
  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : split
    assign selected_high[symbol * HIGH_BITS +: HIGH_BITS] = selected[symbol * CODE_BITS + LOW_BITS +: HIGH_BITS];
    assign selected_low[symbol * LOW_BITS +: LOW_BITS] = selected[symbol * CODE_BITS +: LOW_BITS];
    assign dac_code[symbol * CODE_BITS + LOW_BITS +: HIGH_BITS] = dac_high[symbol * HIGH_BITS +: HIGH_BITS];
    assign dac_code[symbol * CODE_BITS +: LOW_BITS] = dac_low[symbol * LOW_BITS +: LOW_BITS];
  end

  // Load the high bits while codes are live and once more to clear them
  assign live_6 = filtered_6 | mapped_6;
  assign code_enable = live | live_6 | ~rst_core_n;

  // Load the low bits only where they can change
  // Every mapped code ends in 100000 and a zero code in 000000, so apart from filtered words
  // the low bits change only when a word's kind differs from the kind held at edge 6.
  assign low_enable = active | filtered_6 | (mapped ^ mapped_6) | ~rst_core_n;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      filtered_6 <= 1'b0;
      mapped_6 <= 1'b0;
      valid_6 <= 1'b0;
      code_loaded <= 1'b0;
      low_loaded <= 1'b0;
      dac_valid <= 1'b0;
    end else begin
      filtered_6 <= active;
      mapped_6 <= mapped;
      valid_6 <= valid;
      code_loaded <= code_enable;
      low_loaded <= low_enable;
      dac_valid <= valid_6;
    end
  end

  cem_clock_gate u_code_gate (
    .clk         (clk_core),
    .enable      (code_enable),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  cem_clock_gate u_code_low_gate (
    .clk         (clk_core),
    .enable      (low_enable),
    .test_enable (scan_en),
    .gated_clk   (code_low_clk)
  );

  // Clear the codes at once in reset, so the port reads zero while reset is held.
  always_ff @(posedge code_clk) begin
    if (!rst_core_n) begin
      code_high_6 <= '0;
    end else begin
      code_high_6 <= selected_high;
    end
  end

  always_ff @(posedge code_low_clk) begin
    if (!rst_core_n) begin
      code_low_6 <= '0;
    end else begin
      code_low_6 <= selected_low;
    end
  end

  // Follow the code registers at the port
  cem_clock_gate u_port_gate (
    .clk         (clk_core),
    .enable      (code_loaded | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  cem_clock_gate u_port_low_gate (
    .clk         (clk_core),
    .enable      (low_loaded | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (port_low_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_core_n) begin
      dac_high <= '0;
    end else begin
      dac_high <= code_high_6;
    end
  end

  always_ff @(posedge port_low_clk) begin
    if (!rst_core_n) begin
      dac_low <= '0;
    end else begin
      dac_low <= code_low_6;
    end
  end

endmodule
