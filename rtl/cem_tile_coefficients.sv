// Coefficient registers

module cem_tile_coefficients
  import cem_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_core_n,
  input  logic                              scan_en,
  input  logic                              coef_load,
  input  logic [TERMS*COEF_BITS-1:0]        coef_data,
  output logic [TERMS*COEF_BITS-1:0]        coefs,
  output logic [TERMS*(TRIPLE_BITS-1)-1:0]  triples
);

  logic coef_clk;

  // Gate on the load strobe and on reset
  cem_clock_gate u_coef_gate (
    .clk         (clk_core),
    .enable      (coef_load | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // Load c and 3c of every tap
  // Bit 0 of 3c equals bit 0 of c, so only the upper bits are stored, formed as c + (c >>> 1).
  for (genvar tap = 0; tap < TERMS; tap++) begin : tap_coef
    logic signed [COEF_BITS-1:0]     coef;
    logic signed [TRIPLE_BITS-2:0]   triple;

    assign coef = coef_data[tap * COEF_BITS +: COEF_BITS];
    assign triple = (TRIPLE_BITS - 1)'(coef) + (TRIPLE_BITS - 1)'(coef >>> 1);

    always_ff @(posedge coef_clk) begin
      if (!rst_core_n) begin
        coefs[tap * COEF_BITS +: COEF_BITS] <= '0;
        triples[tap * (TRIPLE_BITS - 1) +: TRIPLE_BITS - 1] <= '0;
      end else begin
        coefs[tap * COEF_BITS +: COEF_BITS] <= coef;
        triples[tap * (TRIPLE_BITS - 1) +: TRIPLE_BITS - 1] <= triple;
      end
    end
  end

endmodule
