// Operand registers at edge 3

module cem_tile_operands
  import cem_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    scan_en,
  input  logic [TERMS-1:0]                        tap_on,
  input  logic [FEXT_BITS-1:0]                    fext_lo,
  input  logic [FEXT_BITS-1:0]                    fext_hi,
  input  logic [WORD_BITS-1:0]                    own_word,
  input  logic                                    own_valid,
  input  logic [LEVEL_BITS*OWN_PREVIOUS-1:0]      own_previous,
  input  logic                                    own_previous_valid,
  input  logic [WORD_BITS-1:0]                    lo_word,
  input  logic                                    lo_valid,
  input  logic [LEVEL_BITS*NEIGHBOUR_PREVIOUS-1:0] lo_previous,
  input  logic                                    lo_previous_valid,
  input  logic [WORD_BITS-1:0]                    hi_word,
  input  logic                                    hi_valid,
  input  logic [LEVEL_BITS*NEIGHBOUR_PREVIOUS-1:0] hi_previous,
  input  logic                                    hi_previous_valid,
  input  logic [HIST_BITS-1:0]                    history,
  output logic [SYMBOLS*TERMS*OPERAND_BITS-1:0]   operands
);

  localparam int OWN_SPAN = OWN_PREVIOUS + SYMBOLS;
  localparam int NEIGHBOUR_SPAN = NEIGHBOUR_PREVIOUS + SYMBOLS;
  localparam int HISTORY_SPAN = 1 + SYMBOLS;
  localparam int TAP_BITS = SYMBOLS * OPERAND_BITS;

  // symbol windows with a valid bit for each symbol, oldest first
  logic [OWN_SPAN*OPERAND_BITS-1:0]       own_window;
  logic [NEIGHBOUR_SPAN*OPERAND_BITS-1:0] lo_window;
  logic [NEIGHBOUR_SPAN*OPERAND_BITS-1:0] hi_window;
  logic [HISTORY_SPAN*OPERAND_BITS-1:0]   history_window;

  // FEXT symbols u[n-f] for the outputs -1 to 24
  logic [HISTORY_SPAN*OPERAND_BITS-1:0]   lo_far;
  logic [HISTORY_SPAN*OPERAND_BITS-1:0]   hi_far;

  // operands of every tap for the word at edge 2
  logic [TERMS*TAP_BITS-1:0]              selected;

  // Build the windows
  for (genvar index = 0; index < OWN_PREVIOUS; index++) begin : own_old
    assign own_window[index * OPERAND_BITS +: OPERAND_BITS] =
      {own_previous_valid, own_previous[index * LEVEL_BITS +: LEVEL_BITS]};
  end

  for (genvar index = 0; index < NEIGHBOUR_PREVIOUS; index++) begin : neighbour_old
    assign lo_window[index * OPERAND_BITS +: OPERAND_BITS] =
      {lo_previous_valid, lo_previous[index * LEVEL_BITS +: LEVEL_BITS]};
    assign hi_window[index * OPERAND_BITS +: OPERAND_BITS] =
      {hi_previous_valid, hi_previous[index * LEVEL_BITS +: LEVEL_BITS]};
  end

  assign history_window[0 +: OPERAND_BITS] =
    {history[HIST_LAST_VALID], history[HIST_LAST +: LEVEL_BITS]};

  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : current
    assign own_window[(OWN_PREVIOUS + symbol) * OPERAND_BITS +: OPERAND_BITS] =
      {own_valid, own_word[symbol * LEVEL_BITS +: LEVEL_BITS]};
    assign lo_window[(NEIGHBOUR_PREVIOUS + symbol) * OPERAND_BITS +: OPERAND_BITS] =
      {lo_valid, lo_word[symbol * LEVEL_BITS +: LEVEL_BITS]};
    assign hi_window[(NEIGHBOUR_PREVIOUS + symbol) * OPERAND_BITS +: OPERAND_BITS] =
      {hi_valid, hi_word[symbol * LEVEL_BITS +: LEVEL_BITS]};
    assign history_window[(1 + symbol) * OPERAND_BITS +: OPERAND_BITS] =
      {history[HIST_VALID], history[symbol * LEVEL_BITS +: LEVEL_BITS]};
  end

  // Select the FEXT symbols
  // Output k of the first FEXT tap and output k+1 of the second read the same symbol, so one
  // selection serves both.
  for (genvar output_index = 0; output_index < HISTORY_SPAN; output_index++) begin : far
    localparam int NEWEST = NEIGHBOUR_PREVIOUS - 1 + output_index;

    assign lo_far[output_index * OPERAND_BITS +: OPERAND_BITS] =
      lo_window[(NEWEST - int'(fext_lo)) * OPERAND_BITS +: OPERAND_BITS];
    assign hi_far[output_index * OPERAND_BITS +: OPERAND_BITS] =
      hi_window[(NEWEST - int'(fext_hi)) * OPERAND_BITS +: OPERAND_BITS];
  end

  // Route every tap's symbols
  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : route
    for (genvar main = 0; main < MAIN_TAPS; main++) begin : main_tap
      assign selected[(TAP_MAIN + main) * TAP_BITS + symbol * OPERAND_BITS +: OPERAND_BITS] =
        own_window[(OWN_PREVIOUS + symbol - main) * OPERAND_BITS +: OPERAND_BITS];
    end

    assign selected[TAP_A0_LO * TAP_BITS + symbol * OPERAND_BITS +: OPERAND_BITS] =
      lo_window[(NEIGHBOUR_PREVIOUS + symbol) * OPERAND_BITS +: OPERAND_BITS];
    assign selected[TAP_A1_LO * TAP_BITS + symbol * OPERAND_BITS +: OPERAND_BITS] =
      lo_window[(NEIGHBOUR_PREVIOUS + symbol - 1) * OPERAND_BITS +: OPERAND_BITS];
    assign selected[TAP_B0_LO * TAP_BITS + symbol * OPERAND_BITS +: OPERAND_BITS] =
      lo_far[(symbol + 1) * OPERAND_BITS +: OPERAND_BITS];
    assign selected[TAP_B1_LO * TAP_BITS + symbol * OPERAND_BITS +: OPERAND_BITS] =
      lo_far[symbol * OPERAND_BITS +: OPERAND_BITS];

    assign selected[TAP_A0_HI * TAP_BITS + symbol * OPERAND_BITS +: OPERAND_BITS] =
      hi_window[(NEIGHBOUR_PREVIOUS + symbol) * OPERAND_BITS +: OPERAND_BITS];
    assign selected[TAP_A1_HI * TAP_BITS + symbol * OPERAND_BITS +: OPERAND_BITS] =
      hi_window[(NEIGHBOUR_PREVIOUS + symbol - 1) * OPERAND_BITS +: OPERAND_BITS];
    assign selected[TAP_B0_HI * TAP_BITS + symbol * OPERAND_BITS +: OPERAND_BITS] =
      hi_far[(symbol + 1) * OPERAND_BITS +: OPERAND_BITS];
    assign selected[TAP_B1_HI * TAP_BITS + symbol * OPERAND_BITS +: OPERAND_BITS] =
      hi_far[symbol * OPERAND_BITS +: OPERAND_BITS];

    assign selected[TAP_R0 * TAP_BITS + symbol * OPERAND_BITS +: OPERAND_BITS] =
      history_window[(1 + symbol) * OPERAND_BITS +: OPERAND_BITS];
    assign selected[TAP_R1 * TAP_BITS + symbol * OPERAND_BITS +: OPERAND_BITS] =
      history_window[symbol * OPERAND_BITS +: OPERAND_BITS];
  end

  // Register each tap behind its own gate
  for (genvar tap = 0; tap < TERMS; tap++) begin : tap_register
    logic                tap_clk;
    logic [TAP_BITS-1:0] held;

    cem_clock_gate u_gate (
      .clk         (clk),
      .enable      (tap_on[tap]),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      held <= selected[tap * TAP_BITS +: TAP_BITS];
    end

    for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : to_slice
      assign operands[(symbol * TERMS + tap) * OPERAND_BITS +: OPERAND_BITS] =
        held[symbol * OPERAND_BITS +: OPERAND_BITS];
    end
  end

endmodule
