// Dasyure-CEM reference model

package cem_model_pkg;

  import cem_pkg::*;

  // history window in symbols, a power of two above 25 x (REFL_MAX + 2)
  localparam int HISTORY_SYMBOLS = 2048;
  localparam int HISTORY_MASK = HISTORY_SYMBOLS - 1;

  // bypass codes per unit of symbol level
  localparam int BYPASS_STEP = 32;

  typedef struct {
    int delay;
    int shift;
    int fext_lo;
    int fext_hi;
    int refl0;
    int refl1;
    int next0_lo;
    int next1_lo;
    int fext0_lo;
    int fext1_lo;
    int next0_hi;
    int next1_hi;
    int fext0_hi;
    int fext1_hi;
    int main_tap[MAIN_TAPS];
  } profile_t;

  typedef struct {
    profile_t profile;
    bit bypass;
  } lane_config_t;

  // Gray levels
  function automatic int gray_level(logic [1:0] symbol);
    case (symbol)
      2'b00: return -3;
      2'b01: return -1;
      2'b11: return 1;
      default: return 3;
    endcase
  endfunction

  // signed coefficient field
  function automatic int coefficient(logic [COEF_BITS-1:0] field);
    return int'(signed'(field));
  endfunction

  // round half up, arithmetic shift, saturate
  function automatic int round_code(int sum, int shift);
    int code;
    code = (sum + ((1 << shift) >> 1)) >>> shift;
    if (code > 127)
      code = 127;
    if (code < -128)
      code = -128;
    return code;
  endfunction

  // loader clamps
  function automatic int clamp_delay(logic [5:0] field);
    int delay;
    delay = int'(field);
    if (delay < REFL_MIN)
      delay = REFL_MIN;
    if (delay > REFL_MAX)
      delay = REFL_MAX;
    return delay;
  endfunction

  function automatic int clamp_shift(logic [2:0] field);
    int shift;
    shift = int'(field);
    if (shift > SHIFT_MAX)
      shift = SHIFT_MAX;
    return shift;
  endfunction

  // profile word as a swap loads it
  function automatic profile_t decode_profile(logic [PROF_BITS-1:0] word);
    profile_t profile;
    profile.delay = clamp_delay(word[PROF_D +: 6]);
    profile.shift = clamp_shift(word[PROF_SH +: 3]);
    profile.fext_lo = int'(word[PROF_F_LO +: 4]);
    profile.fext_hi = int'(word[PROF_F_HI +: 4]);
    profile.refl0 = coefficient(word[PROF_R0 +: COEF_BITS]);
    profile.refl1 = coefficient(word[PROF_R1 +: COEF_BITS]);
    profile.next0_lo = coefficient(word[PROF_A0_LO +: COEF_BITS]);
    profile.next1_lo = coefficient(word[PROF_A1_LO +: COEF_BITS]);
    profile.fext0_lo = coefficient(word[PROF_B0_LO +: COEF_BITS]);
    profile.fext1_lo = coefficient(word[PROF_B1_LO +: COEF_BITS]);
    profile.next0_hi = coefficient(word[PROF_A0_HI +: COEF_BITS]);
    profile.next1_hi = coefficient(word[PROF_A1_HI +: COEF_BITS]);
    profile.fext0_hi = coefficient(word[PROF_B0_HI +: COEF_BITS]);
    profile.fext1_hi = coefficient(word[PROF_B1_HI +: COEF_BITS]);
    for (int tap = 0; tap < MAIN_TAPS; tap++)
      profile.main_tap[tap] = coefficient(word[PROF_MAIN + COEF_BITS * tap +: COEF_BITS]);
    return profile;
  endfunction

  // state after a core reset
  function automatic lane_config_t reset_config();
    lane_config_t config_value;
    config_value.profile = decode_profile('0);
    config_value.bypass = 1'b1;
    return config_value;
  endfunction

  function automatic bit same_profile(profile_t first, profile_t second);
    if (first.delay != second.delay || first.shift != second.shift)
      return 1'b0;
    if (first.fext_lo != second.fext_lo || first.fext_hi != second.fext_hi)
      return 1'b0;
    if (first.refl0 != second.refl0 || first.refl1 != second.refl1)
      return 1'b0;
    if (first.next0_lo != second.next0_lo || first.next1_lo != second.next1_lo)
      return 1'b0;
    if (first.fext0_lo != second.fext0_lo || first.fext1_lo != second.fext1_lo)
      return 1'b0;
    if (first.next0_hi != second.next0_hi || first.next1_hi != second.next1_hi)
      return 1'b0;
    if (first.fext0_hi != second.fext0_hi || first.fext1_hi != second.fext1_hi)
      return 1'b0;
    for (int tap = 0; tap < MAIN_TAPS; tap++)
      if (first.main_tap[tap] != second.main_tap[tap])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit same_config(lane_config_t first, lane_config_t second);
    if (first.bypass != second.bypass)
      return 1'b0;
    return same_profile(first.profile, second.profile);
  endfunction

  // symbol history of one lane
  class cem_lane_model;

    int level[HISTORY_SYMBOLS];
    int head;

    function new();
      clear();
    endfunction

    // clear as a core reset does
    function void clear();
      foreach (level[index])
        level[index] = 0;
      head = 0;
    endfunction

    // append one word, invalid words as zeros
    function void step(logic valid, logic [WORD_BITS-1:0] data);
      head = (head + SYMBOLS) & HISTORY_MASK;
      for (int k = 0; k < SYMBOLS; k++)
        level[(head + k) & HISTORY_MASK] = (valid === 1'b1) ? gray_level(data[2 * k +: 2]) : 0;
    endfunction

    // symbol at an offset from symbol 0 of the newest word
    function int symbol(int offset);
      return level[(head + offset) & HISTORY_MASK];
    endfunction

  endclass

  // coupling terms of one neighbor
  function automatic int neighbor_sum(cem_lane_model neighbor, int k, int next0, int next1,
                                      int fext0, int fext1, int offset);
    if (neighbor == null)
      return 0;
    return next0 * neighbor.symbol(k) + next1 * neighbor.symbol(k - 1)
         + fext0 * neighbor.symbol(k - offset) + fext1 * neighbor.symbol(k - offset - 1);
  endfunction

  // exact sum of output symbol k of the newest word
  function automatic int lane_sum(profile_t profile, cem_lane_model own, cem_lane_model lo,
                                  cem_lane_model hi, int k);
    int sum;
    int reach;
    sum = 0;
    for (int tap = 0; tap < MAIN_TAPS; tap++)
      sum += profile.main_tap[tap] * own.symbol(k - tap);
    sum += neighbor_sum(lo, k, profile.next0_lo, profile.next1_lo, profile.fext0_lo,
                        profile.fext1_lo, profile.fext_lo);
    sum += neighbor_sum(hi, k, profile.next0_hi, profile.next1_hi, profile.fext0_hi,
                        profile.fext1_hi, profile.fext_hi);
    reach = SYMBOLS * profile.delay;
    sum += profile.refl0 * own.symbol(k - reach) + profile.refl1 * own.symbol(k - reach - 1);
    return sum;
  endfunction

  // code of output symbol k of the newest word
  function automatic int lane_code(lane_config_t config_value, cem_lane_model own,
                                   cem_lane_model lo, cem_lane_model hi, int k);
    if (config_value.bypass)
      return BYPASS_STEP * own.symbol(k);
    return round_code(lane_sum(config_value.profile, own, lo, hi, k), config_value.profile.shift);
  endfunction

  // codes of the newest word
  function automatic logic [CODE_WORD_BITS-1:0] lane_codes(lane_config_t config_value,
                                                           cem_lane_model own,
                                                           cem_lane_model lo,
                                                           cem_lane_model hi);
    logic [CODE_WORD_BITS-1:0] codes;
    int code;
    for (int k = 0; k < SYMBOLS; k++) begin
      code = lane_code(config_value, own, lo, hi, k);
      codes[CODE_BITS * k +: CODE_BITS] = code[CODE_BITS-1:0];
    end
    return codes;
  endfunction

endpackage
