// Tile control flags

module cem_tile_control
  import cem_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        scan_en,
  input  logic [PROF_TILE_BITS-1:0]   prof_data,
  input  logic                        prof_load,
  input  logic                        ctl_bypass,
  input  logic                        own_valid,
  output logic                        coef_load,
  output logic                        own_previous_needed,
  output logic                        lo_word_needed,
  output logic                        lo_previous_needed,
  output logic                        hi_word_needed,
  output logic                        hi_previous_needed,
  output logic                        history_needed,
  output logic [TERMS-1:0]            tap_on,
  output logic [FEXT_BITS-1:0]        fext_lo,
  output logic [FEXT_BITS-1:0]        fext_hi,
  output logic                        bypass_capture,
  output logic [TERMS-1:0]            tap_live,
  output logic                        filter_enable,
  output logic                        tree_enable,
  output logic [SHIFT_MAX-1:0]        half,
  output logic                        bypass_middle,
  output logic                        sum_enable,
  output logic                        bypass_last,
  output logic                        active,
  output logic                        mapped,
  output logic                        valid,
  output logic [SHIFT_BITS-1:0]       shift
);

  logic                   next_clk;
  logic [TERMS-1:0]       bus_nonzero;
  logic [TERMS-1:0]       next_nonzero;
  logic [SHIFT_BITS-1:0]  next_shift;
  logic [FEXT_BITS-1:0]   next_fext_lo;
  logic [FEXT_BITS-1:0]   next_fext_hi;
  logic [1:0]             load_delay;

  // flags of the word at edges 2 to 5
  logic                   bypass_2;
  logic [TERMS-1:0]       nonzero_2;
  logic [SHIFT_BITS-1:0]  shift_2;
  logic                   bypass_3;
  logic                   active_3;
  logic                   valid_3;
  logic [SHIFT_BITS-1:0]  shift_3;
  logic                   bypass_4;
  logic                   active_4;
  logic                   valid_4;
  logic [SHIFT_BITS-1:0]  shift_4;
  logic                   bypass_5;
  logic                   active_5;
  logic                   valid_5;
  logic [SHIFT_BITS-1:0]  shift_5;

  // Find the nonzero taps of the profile on the bus
  for (genvar tap = 0; tap < TERMS; tap++) begin : nonzero
    assign bus_nonzero[tap] = |prof_data[BUS_COEF + tap * COEF_BITS +: COEF_BITS];
  end

  // Delay the load strobe to the coefficient edge
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      load_delay <= '0;
    end else begin
      load_delay <= {load_delay[0], prof_load};
    end
  end

  assign coef_load = load_delay[1];

  // Capture the early profile fields for the next word
  cem_clock_gate u_next_gate (
    .clk         (clk_core),
    .enable      (prof_load | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (!rst_core_n) begin
      next_nonzero <= '0;
      next_shift <= '0;
      next_fext_lo <= '0;
      next_fext_hi <= '0;
    end else begin
      next_nonzero <= bus_nonzero;
      next_shift <= prof_data[BUS_SH +: SHIFT_BITS];
      next_fext_lo <= prof_data[BUS_F_LO +: FEXT_BITS];
      next_fext_hi <= prof_data[BUS_F_HI +: FEXT_BITS];
    end
  end

  // Enable the input registers
  // A neighbour word captured at the load edge becomes the previous word of the first word of
  // the new profile, so its register also follows the profile on the bus during a load.
  assign own_previous_needed = |next_nonzero[TAP_MAIN + 1 +: MAIN_TAPS - 1];
  assign lo_previous_needed = |next_nonzero[TAP_A0_LO +: 4];
  assign hi_previous_needed = |next_nonzero[TAP_A0_HI +: 4];
  assign history_needed = |next_nonzero[TAP_R0 +: 2];
  assign lo_word_needed = lo_previous_needed | (prof_load & |bus_nonzero[TAP_A0_LO +: 4]);
  assign hi_word_needed = hi_previous_needed | (prof_load & |bus_nonzero[TAP_A0_HI +: 4]);

  // Sample the flags with the word at edge 2
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      bypass_2 <= 1'b1;
      nonzero_2 <= '0;
      shift_2 <= '0;
      fext_lo <= '0;
      fext_hi <= '0;
    end else begin
      bypass_2 <= ctl_bypass;
      nonzero_2 <= next_nonzero;
      shift_2 <= next_shift;
      fext_lo <= next_fext_lo;
      fext_hi <= next_fext_hi;
    end
  end

  assign tap_on = nonzero_2 & {TERMS{~bypass_2}};
  assign bypass_capture = bypass_2 & own_valid;

  // Carry the flags to edge 5
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tap_live <= '0;
      bypass_3 <= 1'b1;
      active_3 <= 1'b0;
      valid_3 <= 1'b0;
      shift_3 <= '0;
      bypass_4 <= 1'b1;
      active_4 <= 1'b0;
      valid_4 <= 1'b0;
      shift_4 <= '0;
      bypass_5 <= 1'b1;
      active_5 <= 1'b0;
      valid_5 <= 1'b0;
      shift_5 <= '0;
    end else begin
      tap_live <= tap_on;
      bypass_3 <= bypass_2;
      active_3 <= |tap_on;
      valid_3 <= own_valid;
      shift_3 <= shift_2;
      bypass_4 <= bypass_3;
      active_4 <= active_3;
      valid_4 <= valid_3;
      shift_4 <= shift_3;
      bypass_5 <= bypass_4;
      active_5 <= active_4;
      valid_5 <= valid_4;
      shift_5 <= shift_4;
    end
  end

  // Decode the rounding half of the word at edge 3
  for (genvar bit_index = 0; bit_index < SHIFT_MAX; bit_index++) begin : half_bit
    assign half[bit_index] = (shift_3 == SHIFT_BITS'(bit_index + 1));
  end

  // Open the filter section's upper gate for any gate below it
  // The operand gates take tap_on, the tree gates active_3 and the sum gates active_4, with no
  // look-ahead or reset term, so this OR covers every enable below and none of them is ever high
  // while the upper gate is shut.
  assign filter_enable = |tap_on | active_3 | active_4;

  assign tree_enable = active_3;
  assign bypass_middle = bypass_3 & valid_3;
  assign sum_enable = active_4;
  assign bypass_last = bypass_4 & valid_4;
  assign active = active_5;
  assign mapped = bypass_5 & valid_5;
  assign valid = valid_5;
  assign shift = shift_5;

endmodule
