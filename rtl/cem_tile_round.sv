// Shift and saturation of one code

module cem_tile_round
  import cem_pkg::*;
(
  input  logic [SUM_BITS-1:0]   sum,
  input  logic [SHIFT_BITS-1:0] shift,
  output logic [CODE_BITS-1:0]  code
);

  logic signed [SUM_BITS-1:0] shifted;
  logic                       negative;
  logic                       fits;

  // Shift right arithmetically
  // The sum already holds the rounding half, which the tree adds for the word's shift.
  assign shifted = $signed(sum) >>> shift;

  // Saturate to the code range
  assign negative = shifted[SUM_BITS-1];
  assign fits = (shifted[SUM_BITS-1:CODE_BITS-1] == {(SUM_BITS - CODE_BITS + 1){negative}});
  assign code = fits ? shifted[CODE_BITS-1:0] : {negative, {(CODE_BITS - 1){~negative}}};

endmodule
