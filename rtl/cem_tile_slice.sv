// Filter slice of one output symbol

module cem_tile_slice
  import cem_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                tree_enable,
  input  logic                                sum_enable,
  input  logic [TERMS*OPERAND_BITS-1:0]       operands,
  input  logic [TERMS-1:0]                    tap_on,
  input  logic [TERMS*COEF_BITS-1:0]          coefs,
  input  logic [TERMS*(TRIPLE_BITS-1)-1:0]    triples,
  input  logic [SHIFT_MAX-1:0]                half,
  input  logic [SHIFT_BITS-1:0]               shift,
  output logic [CODE_BITS-1:0]                code
);

  logic                       tree_clk;
  logic                       sum_clk;
  logic [TERMS*TERM_BITS-1:0] terms;
  logic [TERMS-1:0]           negate;
  logic [SUM_BITS-1:0]        first_row;
  logic [SUM_BITS-1:0]        second_row;
  logic [SUM_BITS-1:0]        sum;

  // Gate the tree and sum registers
  cem_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (tree_enable),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  cem_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Form the terms
  // A term is the magnitude c or 3c, inverted when the level is negative; the negate bit adds
  // the missing one in the tree. A tap that is off or an invalid symbol gives zero.
  for (genvar tap = 0; tap < TERMS; tap++) begin : term
    logic [OPERAND_BITS-1:0] operand;
    logic                    live;
    logic                    single;
    logic                    triple;
    logic [TERM_BITS-1:0]    coef;
    logic [TERM_BITS-1:0]    coef_triple;
    logic [TERM_BITS-1:0]    magnitude;

    assign operand = operands[tap * OPERAND_BITS +: OPERAND_BITS];
    assign live = tap_on[tap] & operand[LEVEL_BITS];
    assign single = live & operand[0];
    assign triple = live & ~operand[0];
    assign negate[tap] = live & ~operand[1];

    assign coef = TERM_BITS'($signed(coefs[tap * COEF_BITS +: COEF_BITS]));
    assign coef_triple = {triples[tap * (TRIPLE_BITS - 1) +: TRIPLE_BITS - 1], coefs[tap * COEF_BITS]};
    assign magnitude = ({TERM_BITS{single}} & coef) | ({TERM_BITS{triple}} & coef_triple);
    assign terms[tap * TERM_BITS +: TERM_BITS] = magnitude ^ {TERM_BITS{negate[tap]}};
  end

  // Reduce the terms to two rows
  cem_tile_tree u_tree (
    .clk        (tree_clk),
    .terms      (terms),
    .negate     (negate),
    .half       (half),
    .first_row  (first_row),
    .second_row (second_row)
  );

  // Add the rows at edge 5
  always_ff @(posedge sum_clk) begin
    sum <= first_row + second_row;
  end

  // Shift and saturate
  cem_tile_round u_round (
    .sum   (sum),
    .shift (shift),
    .code  (code)
  );

endmodule
