// Dasyure-CEM filter tile

module cem_tile
  import cem_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        sym_valid,
  input  logic [WORD_BITS-1:0]        sym_data,
  input  logic                        nbr_lo_valid,
  input  logic [WORD_BITS-1:0]        nbr_lo_data,
  input  logic                        nbr_hi_valid,
  input  logic [WORD_BITS-1:0]        nbr_hi_data,
  input  logic [HIST_BITS-1:0]        hist_data,
  input  logic [PROF_TILE_BITS-1:0]   prof_data,
  input  logic                        prof_load,
  input  logic                        ctl_bypass,
  output logic                        dac_valid,
  output logic [CODE_WORD_BITS-1:0]   dac_code,
  input  logic                        scan_en,
  input  logic [TILE_CHAINS-1:0]      scan_in,
  output logic [TILE_CHAINS-1:0]      scan_out
);

  localparam int SLICE_OPERAND_BITS = TERMS * OPERAND_BITS;

  logic                                     own_previous_needed;
  logic                                     lo_word_needed;
  logic                                     lo_previous_needed;
  logic                                     hi_word_needed;
  logic                                     hi_previous_needed;
  logic                                     history_needed;
  logic [WORD_BITS-1:0]                     own_word;
  logic                                     own_valid;
  logic [LEVEL_BITS*OWN_PREVIOUS-1:0]       own_previous;
  logic                                     own_previous_valid;
  logic [WORD_BITS-1:0]                     lo_word;
  logic                                     lo_valid;
  logic [LEVEL_BITS*NEIGHBOUR_PREVIOUS-1:0] lo_previous;
  logic                                     lo_previous_valid;
  logic [WORD_BITS-1:0]                     hi_word;
  logic                                     hi_valid;
  logic [LEVEL_BITS*NEIGHBOUR_PREVIOUS-1:0] hi_previous;
  logic                                     hi_previous_valid;
  logic [HIST_BITS-1:0]                     history;
  logic                                     coef_load;
  logic [TERMS-1:0]                         tap_on;
  logic [FEXT_BITS-1:0]                     fext_lo;
  logic [FEXT_BITS-1:0]                     fext_hi;
  logic                                     bypass_capture;
  logic [TERMS-1:0]                         tap_live;
  logic                                     filter_enable;
  logic                                     filter_clk;
  logic                                     tree_enable;
  logic [SHIFT_MAX-1:0]                     half;
  logic                                     bypass_middle;
  logic                                     sum_enable;
  logic                                     bypass_last;
  logic                                     active;
  logic                                     mapped;
  logic                                     valid;
  logic [SHIFT_BITS-1:0]                    shift;
  logic [TERMS*COEF_BITS-1:0]               coefs;
  logic [TERMS*(TRIPLE_BITS-1)-1:0]         triples;
  logic [SYMBOLS*SLICE_OPERAND_BITS-1:0]    operands;
  logic [CODE_WORD_BITS-1:0]                filtered_codes;
  logic [CODE_WORD_BITS-1:0]                bypass_codes;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // Control flags
  cem_tile_control u_control (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .prof_data           (prof_data),
    .prof_load           (prof_load),
    .ctl_bypass          (ctl_bypass),
    .own_valid           (own_valid),
    .coef_load           (coef_load),
    .own_previous_needed (own_previous_needed),
    .lo_word_needed      (lo_word_needed),
    .lo_previous_needed  (lo_previous_needed),
    .hi_word_needed      (hi_word_needed),
    .hi_previous_needed  (hi_previous_needed),
    .history_needed      (history_needed),
    .tap_on              (tap_on),
    .fext_lo             (fext_lo),
    .fext_hi             (fext_hi),
    .bypass_capture      (bypass_capture),
    .tap_live            (tap_live),
    .filter_enable       (filter_enable),
    .tree_enable         (tree_enable),
    .half                (half),
    .bypass_middle       (bypass_middle),
    .sum_enable          (sum_enable),
    .bypass_last         (bypass_last),
    .active              (active),
    .mapped              (mapped),
    .valid               (valid),
    .shift               (shift)
  );

  // Input registers
  cem_tile_input u_input (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .sym_valid           (sym_valid),
    .sym_data            (sym_data),
    .nbr_lo_valid        (nbr_lo_valid),
    .nbr_lo_data         (nbr_lo_data),
    .nbr_hi_valid        (nbr_hi_valid),
    .nbr_hi_data         (nbr_hi_data),
    .hist_data           (hist_data),
    .own_previous_needed (own_previous_needed),
    .lo_word_needed      (lo_word_needed),
    .lo_previous_needed  (lo_previous_needed),
    .hi_word_needed      (hi_word_needed),
    .hi_previous_needed  (hi_previous_needed),
    .history_needed      (history_needed),
    .own_word            (own_word),
    .own_valid           (own_valid),
    .own_previous        (own_previous),
    .own_previous_valid  (own_previous_valid),
    .lo_word             (lo_word),
    .lo_valid            (lo_valid),
    .lo_previous         (lo_previous),
    .lo_previous_valid   (lo_previous_valid),
    .hi_word             (hi_word),
    .hi_valid            (hi_valid),
    .hi_previous         (hi_previous),
    .hi_previous_valid   (hi_previous_valid),
    .history             (history)
  );

  // Coefficients
  cem_tile_coefficients u_coefficients (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .coef_load  (coef_load),
    .coef_data  (prof_data[BUS_COEF +: TERMS * COEF_BITS]),
    .coefs      (coefs),
    .triples    (triples)
  );

  // Gate the filter section's clock ahead of its own gates
  cem_clock_gate u_filter_gate (
    .clk         (clk_core),
    .enable      (filter_enable),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  // Operands
  cem_tile_operands u_operands (
    .clk                (filter_clk),
    .scan_en            (scan_en),
    .tap_on             (tap_on),
    .fext_lo            (fext_lo),
    .fext_hi            (fext_hi),
    .own_word           (own_word),
    .own_valid          (own_valid),
    .own_previous       (own_previous),
    .own_previous_valid (own_previous_valid),
    .lo_word            (lo_word),
    .lo_valid           (lo_valid),
    .lo_previous        (lo_previous),
    .lo_previous_valid  (lo_previous_valid),
    .hi_word            (hi_word),
    .hi_valid           (hi_valid),
    .hi_previous        (hi_previous),
    .hi_previous_valid  (hi_previous_valid),
    .history            (history),
    .operands           (operands)
  );

  // Filter slices, one per output symbol
  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : slice
    cem_tile_slice u_slice (
      .clk         (filter_clk),
      .scan_en     (scan_en),
      .tree_enable (tree_enable),
      .sum_enable  (sum_enable),
      .operands    (operands[symbol * SLICE_OPERAND_BITS +: SLICE_OPERAND_BITS]),
      .tap_on      (tap_live),
      .coefs       (coefs),
      .triples     (triples),
      .half        (half),
      .shift       (shift),
      .code        (filtered_codes[symbol * CODE_BITS +: CODE_BITS])
    );
  end

  // Bypass side path
  cem_tile_bypass u_bypass (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .capture  (bypass_capture),
    .middle   (bypass_middle),
    .last     (bypass_last),
    .own_word (own_word),
    .codes    (bypass_codes)
  );

  // Output registers
  cem_tile_output u_output (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .active         (active),
    .mapped         (mapped),
    .valid          (valid),
    .filtered_codes (filtered_codes),
    .bypass_codes   (bypass_codes),
    .dac_valid      (dac_valid),
    .dac_code       (dac_code)
  );

endmodule
