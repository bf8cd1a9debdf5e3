// Dasyure-CEM shared constants

package cem_pkg;

  // lanes and words
  localparam int LANES = 8;
  localparam int SYMBOLS = 25;
  localparam int WORD_BITS = 2 * SYMBOLS;
  localparam int CODE_BITS = 8;
  localparam int CODE_WORD_BITS = CODE_BITS * SYMBOLS;

  // filter size
  localparam int MAIN_TAPS = 10;
  localparam int COEF_BITS = 7;
  localparam int TERMS = MAIN_TAPS + 10;
  localparam int SUM_BITS = 14;

  // history entry
  localparam int HIST_BITS = 54;
  localparam int HIST_DEPTH = 64;
  localparam int REFL_MIN = 4;
  localparam int REFL_MAX = 60;
  localparam int SHIFT_MAX = 5;

  // profile word fields
  localparam int PROF_BITS = 256;
  localparam int PROF_D = 0;
  localparam int PROF_SH = 6;
  localparam int PROF_F_LO = 9;
  localparam int PROF_F_HI = 13;
  localparam int PROF_R0 = 17;
  localparam int PROF_R1 = 24;
  localparam int PROF_A0_LO = 31;
  localparam int PROF_A1_LO = 38;
  localparam int PROF_B0_LO = 45;
  localparam int PROF_B1_LO = 52;
  localparam int PROF_A0_HI = 59;
  localparam int PROF_A1_HI = 66;
  localparam int PROF_B0_HI = 73;
  localparam int PROF_B1_HI = 80;
  localparam int PROF_MAIN = 87;
  localparam int PROF_USED = PROF_MAIN + COEF_BITS * MAIN_TAPS;

  // profile bus to a tile: profile bits [PROF_USED-1:PROF_SH]
  localparam int PROF_TILE_BITS = PROF_USED - PROF_SH;

  // symbols and operands
  localparam int LEVEL_BITS = 2;
  localparam int OPERAND_BITS = LEVEL_BITS + 1;
  localparam int SHIFT_BITS = 3;
  localparam int FEXT_BITS = 4;
  localparam int FEXT_SPAN = 1 << FEXT_BITS;

  // previous-word symbols kept at the tile input
  localparam int OWN_PREVIOUS = MAIN_TAPS - 1;
  localparam int NEIGHBOUR_PREVIOUS = FEXT_SPAN;

  // tap order, which is the order of the coefficient fields in the profile
  localparam int TAP_R0 = 0;
  localparam int TAP_R1 = 1;
  localparam int TAP_A0_LO = 2;
  localparam int TAP_A1_LO = 3;
  localparam int TAP_B0_LO = 4;
  localparam int TAP_B1_LO = 5;
  localparam int TAP_A0_HI = 6;
  localparam int TAP_A1_HI = 7;
  localparam int TAP_B0_HI = 8;
  localparam int TAP_B1_HI = 9;
  localparam int TAP_MAIN = 10;

  // coefficient multiples and terms
  localparam int TRIPLE_BITS = COEF_BITS + 2;
  localparam int TERM_BITS = COEF_BITS + 2;

  // fields of the profile bus to a tile
  localparam int BUS_SH = PROF_SH - PROF_SH;
  localparam int BUS_F_LO = PROF_F_LO - PROF_SH;
  localparam int BUS_F_HI = PROF_F_HI - PROF_SH;
  localparam int BUS_COEF = PROF_R0 - PROF_SH;

  // history entry fields
  localparam int HIST_VALID = WORD_BITS;
  localparam int HIST_LAST = WORD_BITS + 1;
  localparam int HIST_LAST_VALID = WORD_BITS + 3;

  // scan chains
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = LANES * TILE_CHAINS + 2;

  // configuration ring
  localparam int RING_BITS = 268;
  localparam int RING_ADDR_BITS = 9;

endpackage
