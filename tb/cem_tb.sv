// Dasyure-CEM top-level testbench

`timescale 1ns/1ps

module cem_tb;

  import cem_pkg::*;
  import cem_model_pkg::*;

  // protocol constants
  localparam int LATENCY = 7;
  localparam int CORE_RESET_CYCLES = 68;
  localparam int RING_RESET_CYCLES = 4;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RING_DONE_CYCLES = 8;
  localparam int DATA_BITS = 256;
  localparam int LANE_BITS = LANES * WORD_BITS;
  localparam int LANE_CODE_BITS = LANES * CODE_WORD_BITS;
  localparam int SLOTS = 64;
  localparam int SLOT_MASK = SLOTS - 1;
  localparam int CHAIN_STEP = 12;

  // register map
  localparam logic [8:0] ADDR_LANE_CTRL = 9'h000;
  localparam logic [8:0] ADDR_SWAP = 9'h010;
  localparam logic [8:0] ADDR_PROFILE = 9'h100;

  // ring register fields
  localparam int RING_ADDR = 256;
  localparam int RING_WRITE = 265;
  localparam int RING_STATUS = 266;

  // ring status codes
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_ABORTED = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  // sets of STATUS codes a reset trial may end with
  localparam logic [3:0] ALLOW_DONE = 4'b1 << STATUS_DONE;
  localparam logic [3:0] ALLOW_ABORTED = 4'b1 << STATUS_ABORTED;
  localparam logic [3:0] ALLOW_REFUSED = 4'b1 << STATUS_REFUSED;

  typedef enum {OUTCOME_DONE, OUTCOME_REFUSED, OUTCOME_UNKNOWN, OUTCOME_MAYBE} outcome_t;
  typedef enum {CHECK_RESET, CHECK_PROBE, CHECK_WAIT, CHECK_RUN} check_state_t;
  typedef enum {RING_LOAD, RING_SHIFT, RING_FIRE} ring_kind_t;
  typedef enum {EFFECT_ANY, EFFECT_SEEN, EFFECT_NONE, EFFECT_STATUS} effect_rule_t;
  typedef enum {HOLD_NONE, HOLD_SHIFT, HOLD_UPDATE} hold_t;
  typedef enum {RESET_CORE, RESET_RING, RESET_BOTH} reset_kind_t;

  // design ports
  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic [LANES-1:0] sym_valid;
  logic [LANE_BITS-1:0] sym_data;
  wire [LANES-1:0] dac_valid;
  wire [LANE_CODE_BITS-1:0] dac_code;
  logic ring_in;
  logic ring_shift;
  logic ring_update;
  wire ring_out;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  wire [TOP_CHAINS-1:0] scan_out;

  cem_top dut (
    .clk_core    (clk_core),
    .clk_ring    (clk_ring),
    .rst_core_n  (rst_core_n),
    .rst_ring_n  (rst_ring_n),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data),
    .dac_valid   (dac_valid),
    .dac_code    (dac_code),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int period_ps;
  int bound_edges;
  int error_count;

  // clock and edge counters
  int core_edge;
  int ring_edge;

  // traffic control
  int valid_percent[LANES];
  int force_valid_until;
  int probe_edge;
  bit hold_invalid;

  // words driven for each capture edge
  logic drive_valid[SLOTS][LANES];
  logic [WORD_BITS-1:0] drive_data[SLOTS][LANES];

  // checker state
  check_state_t check_state;
  int release_edge;
  bit reset_pending;
  int reset_clear_edge;
  bit core_reset_busy;
  int latency;
  bit latency_measured;
  longint words_checked;
  int mismatch_reports;

  // lane models and configurations
  cem_lane_model lane_model[LANES];
  lane_config_t lane_config[LANES];
  lane_config_t lane_target[LANES];

  // pending configuration changes, tracked from the outputs
  bit change_active[LANES];
  lane_config_t change_config[LANES];
  int change_update[LANES];
  int change_first[LANES];
  int change_last[LANES];
  int change_low[LANES];
  int change_high[LANES];
  bit change_failed[LANES];
  string change_name[LANES];
  bit change_optional[LANES];
  int change_trial[LANES];
  bit maybe_change;
  int trial_active;
  int change_count;
  int change_delay_max;

  // reset trials
  localparam int TRIAL_MAX = 32;
  int trial_count;
  string trial_name[TRIAL_MAX];
  logic [3:0] trial_allowed[TRIAL_MAX];
  effect_rule_t trial_rule[TRIAL_MAX];
  int trial_status_at[TRIAL_MAX][2];
  logic [1:0] trial_status[TRIAL_MAX];
  bit trial_effect[TRIAL_MAX];

  // register shadows
  bit lane_bypass[LANES];
  int lane_index[LANES];
  bit lane_loaded[LANES];
  logic [DATA_BITS-1:0] profile_memory[4][64];
  bit profile_known[4][64];

  // ring shadow
  logic [RING_BITS-1:0] ring_shadow;
  logic [RING_BITS-1:0] ring_known;
  int ring_free_edge;
  int ring_commands;
  ring_kind_t request_kind;
  logic [RING_BITS-1:0] request_bits;
  logic [RING_BITS-1:0] request_care;
  int request_count;
  outcome_t request_outcome;
  bit request_pending;
  int last_update_edge;
  bit ring_out_cleared;

  // throughput window
  int measure_from;
  int measure_to;
  int measure_first[LANES];
  int measure_last[LANES];
  int measure_words[LANES];

  // arithmetic coverage
  bit coverage_on;
  int cover_half_pos[SHIFT_MAX + 1];
  int cover_half_neg[SHIFT_MAX + 1];
  int cover_sat_high;
  int cover_sat_low;

  // clocks

  // core clock, split into 470 and 471 ps halves at 0.941 ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    bound_edges = int'(RING_DONE_CYCLES * RING_PERIOD_NS * 1000.0) / period_ps + 1;
    clk_core = 1'b0;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk_core = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk_core = 1'b0;
    end
  end

  // ring clock, 10 ns
  initial begin
    clk_ring = 1'b0;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // count edges
  initial begin
    core_edge = 0;
    forever begin
      @(posedge clk_core);
      core_edge = core_edge + 1;
    end
  end

  initial begin
    ring_edge = 0;
    forever begin
      @(posedge clk_ring);
      ring_edge = ring_edge + 1;
    end
  end

  // error reporting

  function automatic void fail(string message);
    error_count++;
    $error("%s", message);
  endfunction

  function automatic string config_name(lane_config_t config_value);
    if (config_value.bypass)
      return "bypass";
    return $sformatf("filter D=%0d SH=%0d F=%0d/%0d", config_value.profile.delay,
                     config_value.profile.shift, config_value.profile.fext_lo,
                     config_value.profile.fext_hi);
  endfunction

  // first differing code of a lane
  function automatic int first_difference(logic [CODE_WORD_BITS-1:0] expected,
                                          logic [CODE_WORD_BITS-1:0] got, output int differing);
    int first;
    first = -1;
    differing = 0;
    for (int k = 0; k < SYMBOLS; k++)
      if (got[CODE_BITS * k +: CODE_BITS] !== expected[CODE_BITS * k +: CODE_BITS]) begin
        differing++;
        if (first < 0)
          first = k;
      end
    return first;
  endfunction

  function automatic void report_codes(int lane, int edge_index, string context_text,
                                       logic [CODE_WORD_BITS-1:0] expected,
                                       logic [CODE_WORD_BITS-1:0] got);
    int symbol_index;
    int differing;
    symbol_index = first_difference(expected, got, differing);
    fail($sformatf("lane %0d symbol %0d cycle %0d (word captured at edge %0d) %s: expected code %0d got %0d (%0d of 25 codes differ)",
                   lane, symbol_index, edge_index, edge_index - latency, context_text,
                   $signed(expected[CODE_BITS * symbol_index +: CODE_BITS]),
                   $signed(got[CODE_BITS * symbol_index +: CODE_BITS]), differing));
  endfunction

  // symbol traffic

  function automatic logic [WORD_BITS-1:0] random_word();
    return WORD_BITS'({$urandom(), $urandom()});
  endfunction

  // drive the words captured at the next edge
  function automatic void drive_edge(int edge_index);
    logic valid;
    logic [WORD_BITS-1:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      data = random_word();
      if (probe_edge >= 0)
        valid = (edge_index == probe_edge);
      else if (hold_invalid)
        valid = 1'b0;
      else if (edge_index <= force_valid_until)
        valid = 1'b1;
      else
        valid = ($urandom_range(99) < valid_percent[lane]);
      sym_valid[lane] = valid;
      sym_data[WORD_BITS * lane +: WORD_BITS] = data;
      drive_valid[edge_index & SLOT_MASK][lane] = valid;
      drive_data[edge_index & SLOT_MASK][lane] = data;
    end
  endfunction

  // output checking

  // arithmetic coverage of one filtered lane
  function automatic void cover_lane(int lane);
    cem_lane_model lo;
    cem_lane_model hi;
    profile_t profile;
    int sum;
    int half;
    lo = (lane > 0) ? lane_model[lane - 1] : null;
    hi = (lane < LANES - 1) ? lane_model[lane + 1] : null;
    profile = lane_config[lane].profile;
    for (int k = 0; k < SYMBOLS; k++) begin
      sum = lane_sum(profile, lane_model[lane], lo, hi, k);
      if (profile.shift > 0) begin
        half = 1 << (profile.shift - 1);
        if ((sum & ((1 << profile.shift) - 1)) == half) begin
          if (sum > 0)
            cover_half_pos[profile.shift]++;
          else
            cover_half_neg[profile.shift]++;
        end
      end
      if (((sum + ((1 << profile.shift) >> 1)) >>> profile.shift) > 127)
        cover_sat_high++;
      if (((sum + ((1 << profile.shift) >> 1)) >>> profile.shift) < -128)
        cover_sat_low++;
    end
  endfunction

  // settle a change once its window has passed
  function automatic void close_change(int lane);
    int delay;
    if (change_optional[lane] && !change_failed[lane] && change_low[lane] > change_high[lane]) begin
      $display("[%0t] lane %0d: %s did not take effect", $realtime, lane, change_name[lane]);
      lane_target[lane] = lane_config[lane];
      lane_bypass[lane] = lane_config[lane].bypass;
      change_active[lane] = 1'b0;
      return;
    end
    if (change_trial[lane] >= 0 && !change_failed[lane] && change_low[lane] <= change_high[lane])
      trial_effect[change_trial[lane]] = 1;
    if (!change_failed[lane]) begin
      if (change_low[lane] > change_high[lane]) begin
        fail($sformatf("lane %0d: %s did not take effect within %0d edges of the ring update at edge %0d",
                       lane, change_name[lane], bound_edges, change_update[lane]));
      end else begin
        delay = change_low[lane] - change_update[lane];
        if (delay > change_delay_max)
          change_delay_max = delay;
        if (change_low[lane] == change_high[lane])
          $display("[%0t] lane %0d: %s took effect on the word captured at edge %0d, %0d edges after the update",
                   $realtime, lane, change_name[lane], change_low[lane], delay);
        else
          $display("[%0t] lane %0d: %s took effect between words %0d and %0d (outputs alike)",
                   $realtime, lane, change_name[lane], change_low[lane], change_high[lane]);
      end
    end
    lane_config[lane] = change_config[lane];
    change_active[lane] = 1'b0;
  endfunction

  // compare one lane against the old and the new configuration inside a change window
  function automatic void check_change(int lane, int edge_index, int word_edge,
                                       logic [CODE_WORD_BITS-1:0] got,
                                       logic [CODE_WORD_BITS-1:0] old_codes,
                                       logic [CODE_WORD_BITS-1:0] new_codes);
    bit match_old;
    bit match_new;
    match_old = (got === old_codes);
    match_new = (got === new_codes);
    if (change_failed[lane])
      return;
    if (!match_old && !match_new) begin
      change_failed[lane] = 1'b1;
      report_codes(lane, edge_index,
                   $sformatf("during %s: word matches neither the old (%s) nor the new (%s) configuration, new shown",
                             change_name[lane], config_name(lane_config[lane]),
                             config_name(change_config[lane])),
                   new_codes, got);
      return;
    end
    if (!match_new && word_edge + 1 > change_low[lane])
      change_low[lane] = word_edge + 1;
    if (!match_old && word_edge < change_high[lane])
      change_high[lane] = word_edge;
    if (change_low[lane] > change_high[lane] && change_high[lane] < word_edge) begin
      change_failed[lane] = 1'b1;
      fail($sformatf("lane %0d cycle %0d: during %s the word captured at edge %0d matches only the old configuration after the word of edge %0d matched only the new one",
                     lane, edge_index, change_name[lane], word_edge, change_high[lane]));
    end
  endfunction

  // check every lane of one output edge
  function automatic void check_run(int edge_index);
    int word_edge;
    int slot;
    cem_lane_model lo;
    cem_lane_model hi;
    logic [CODE_WORD_BITS-1:0] got;
    logic [CODE_WORD_BITS-1:0] expected;
    logic [CODE_WORD_BITS-1:0] new_codes;
    word_edge = edge_index - latency;
    slot = word_edge & SLOT_MASK;
    for (int lane = 0; lane < LANES; lane++)
      lane_model[lane].step(drive_valid[slot][lane], drive_data[slot][lane]);
    for (int lane = 0; lane < LANES; lane++) begin
      lo = (lane > 0) ? lane_model[lane - 1] : null;
      hi = (lane < LANES - 1) ? lane_model[lane + 1] : null;
      got = dac_code[CODE_WORD_BITS * lane +: CODE_WORD_BITS];
      if (dac_valid[lane] !== drive_valid[slot][lane])
        fail($sformatf("lane %0d cycle %0d (word captured at edge %0d): expected dac_valid %b got %b",
                       lane, edge_index, word_edge, drive_valid[slot][lane], dac_valid[lane]));
      if (dac_valid[lane] === 1'b1 && edge_index >= measure_from && edge_index <= measure_to) begin
        if (measure_first[lane] < 0)
          measure_first[lane] = edge_index;
        measure_last[lane] = edge_index;
        measure_words[lane]++;
      end
      expected = lane_codes(lane_config[lane], lane_model[lane], lo, hi);
      if (change_active[lane] && word_edge >= change_first[lane]) begin
        new_codes = lane_codes(change_config[lane], lane_model[lane], lo, hi);
        check_change(lane, edge_index, word_edge, got, expected, new_codes);
        if (word_edge >= change_last[lane])
          close_change(lane);
      end else if (got !== expected) begin
        if (mismatch_reports < 20)
          report_codes(lane, edge_index, config_name(lane_config[lane]), expected, got);
        else
          error_count++;
        mismatch_reports++;
      end
      if (coverage_on && !lane_config[lane].bypass && !change_active[lane])
        cover_lane(lane);
    end
    words_checked += longint'(LANES);
  endfunction

  // clear the models as a core reset clears the delay lines
  function automatic void clear_models();
    for (int lane = 0; lane < LANES; lane++)
      lane_model[lane].clear();
  endfunction

  // outputs of the words captured before the first word after reset
  function automatic void check_quiet(int edge_index, string context_text);
    for (int lane = 0; lane < LANES; lane++) begin
      if (dac_valid[lane] !== 1'b0)
        fail($sformatf("lane %0d cycle %0d %s: expected dac_valid 0 got %b", lane, edge_index,
                       context_text, dac_valid[lane]));
      if (dac_code[CODE_WORD_BITS * lane +: CODE_WORD_BITS] !== '0)
        report_codes(lane, edge_index, context_text, '0,
                     dac_code[CODE_WORD_BITS * lane +: CODE_WORD_BITS]);
    end
  endfunction

  // check the outputs registered at one edge
  function automatic void check_edge(int edge_index);
    int first_word;
    // Outputs are judged from the third core edge after the reset pin falls, when the reset has
    // cleared every register, and never before it. A run from a random start state, as the
    // gate-level runs make, is therefore judged exactly as one from the simulator's initial values.
    if (reset_pending && edge_index >= reset_clear_edge) begin
      reset_pending = 1'b0;
      record_effects();
      reset_lanes();
      check_state = CHECK_RESET;
    end

    case (check_state)
      CHECK_RESET: begin
        if (!reset_pending)
          check_quiet(edge_index, "while the core reset is held");
      end
      CHECK_PROBE: begin
        if (dac_valid === '0) begin
          check_quiet(edge_index, "before the first word after reset");
          if (edge_index > probe_edge + 3 * LATENCY) begin
            fail($sformatf("no valid output within %0d edges of the probe word captured at edge %0d",
                           3 * LATENCY, probe_edge));
            $finish;
          end
          return;
        end
        latency = edge_index - probe_edge;
        latency_measured = 1'b1;
        $display("[%0t] latency probe: word captured at edge %0d appeared at edge %0d",
                 $realtime, probe_edge, edge_index);
        $display("FIGURE latency_cycles %0d", latency);
        if (dac_valid !== '1)
          fail($sformatf("latency differs between lanes: dac_valid %b at edge %0d", dac_valid,
                         edge_index));
        if (latency != LATENCY)
          fail($sformatf("latency is %0d cycles, expected %0d", latency, LATENCY));
        clear_models();
        check_state = CHECK_RUN;
      end
      CHECK_WAIT: begin
        if (dac_valid === '0) begin
          check_quiet(edge_index, "before the first word after reset");
          if (edge_index > release_edge + 4 * LATENCY) begin
            fail($sformatf("no valid output within %0d edges after the core reset released at edge %0d",
                           4 * LATENCY, release_edge));
            $finish;
          end
          return;
        end
        first_word = edge_index - latency;
        $display("[%0t] core reset: first word captured at edge %0d, %0d edges after the release",
                 $realtime, first_word, first_word - release_edge + 1);
        if (first_word != release_edge + 2)
          fail($sformatf("first word after the core reset captured at edge %0d, %0d edges after release, expected 3",
                         first_word, first_word - release_edge + 1));
        if (dac_valid !== '1)
          fail($sformatf("lanes disagree on the first word after reset: dac_valid %b at edge %0d",
                         dac_valid, edge_index));
        clear_models();
        check_state = CHECK_RUN;
      end
      default: ;
    endcase
    if (check_state == CHECK_RUN)
      check_run(edge_index);
  endfunction

  // sample outputs and drive inputs away from the rising edge
  initial begin
    forever begin
      @(negedge clk_core);
      check_edge(core_edge);
      drive_edge(core_edge + 1);
    end
  end

  // lane configuration changes

  function automatic void start_change(int lane, lane_config_t new_config, int update_edge,
                                       string name);
    if (same_config(new_config, lane_target[lane]))
      return;
    if (change_active[lane])
      fail($sformatf("bench: lane %0d changes again before its last change settled", lane));
    lane_target[lane] = new_config;
    if (check_state != CHECK_RUN) begin
      lane_config[lane] = new_config;
      return;
    end
    change_active[lane] = 1'b1;
    change_config[lane] = new_config;
    change_update[lane] = update_edge;
    change_first[lane] = update_edge - 1;
    change_last[lane] = update_edge + bound_edges;
    change_low[lane] = change_first[lane];
    change_high[lane] = change_last[lane];
    change_failed[lane] = 1'b0;
    change_name[lane] = name;
    change_optional[lane] = maybe_change;
    change_trial[lane] = trial_active;
    change_count++;
  endfunction

  // note which trial changes showed on the outputs before a core reset cleared them
  function automatic void record_effects();
    for (int lane = 0; lane < LANES; lane++) begin
      if (!change_active[lane] || change_trial[lane] < 0)
        continue;
      if (change_high[lane] < change_last[lane]) begin
        trial_effect[change_trial[lane]] = 1;
        $display("[%0t] lane %0d: %s took effect before the core reset", $realtime, lane,
                 change_name[lane]);
      end else begin
        $display("[%0t] lane %0d: %s not seen before the core reset", $realtime, lane,
                 change_name[lane]);
      end
    end
  endfunction

  // state a core reset leaves
  function automatic void reset_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_config[lane] = reset_config();
      lane_target[lane] = reset_config();
      change_active[lane] = 1'b0;
      lane_bypass[lane] = 1'b1;
      lane_index[lane] = 0;
      lane_loaded[lane] = 1'b0;
    end
  endfunction

  function automatic bit changes_pending();
    for (int lane = 0; lane < LANES; lane++)
      if (change_active[lane])
        return 1'b1;
    return 1'b0;
  endfunction

  // register map

  function automatic logic [8:0] profile_address(int lane, int index);
    return ADDR_PROFILE + 9'(32 * lane + index);
  endfunction

  // read data a register returns
  function automatic logic [DATA_BITS-1:0] register_read(logic [8:0] addr, output bit known);
    logic [DATA_BITS-1:0] data;
    int memory;
    data = '0;
    known = 1'b1;
    if (int'(addr) < LANES) begin
      data[0] = lane_bypass[addr[2:0]];
      data[12:8] = 5'(lane_index[addr[2:0]]);
      data[13] = lane_loaded[addr[2:0]];
    end else if (addr[8]) begin
      memory = int'(addr[7:6]);
      data = profile_memory[memory][addr[5:0]];
      known = profile_known[memory][addr[5:0]];
    end
    return data;
  endfunction

  // effect of a command that the core executes
  function automatic void register_write(logic [8:0] addr, logic [DATA_BITS-1:0] data,
                                         int update_edge);
    lane_config_t new_config;
    int lane;
    int memory;
    if (int'(addr) < LANES) begin
      lane = int'(addr[2:0]);
      lane_bypass[lane] = data[0];
      new_config = lane_target[lane];
      new_config.bypass = data[0];
      start_change(lane, new_config, update_edge, data[0] ? "bypass entry" : "bypass exit");
    end else if (addr == ADDR_SWAP) begin
      for (lane = 0; lane < LANES; lane++) begin
        if (!data[lane])
          continue;
        memory = lane / 2;
        if (!profile_known[memory][{lane[0], data[12:8]}])
          fail($sformatf("bench: swap of lane %0d to profile %0d, which was never written", lane,
                         data[12:8]));
        new_config = lane_target[lane];
        new_config.profile = decode_profile(profile_memory[memory][{lane[0], data[12:8]}]);
        lane_index[lane] = int'(data[12:8]);
        lane_loaded[lane] = 1'b1;
        start_change(lane, new_config, update_edge, $sformatf("swap to profile %0d", data[12:8]));
      end
    end else if (addr[8]) begin
      memory = int'(addr[7:6]);
      profile_memory[memory][addr[5:0]] = data;
      profile_known[memory][addr[5:0]] = 1'b1;
    end
  endfunction

  // configuration ring

  // wait for a falling ring edge after the given count of rising edges
  task automatic ring_wait(int edge_count);
    do
      @(negedge clk_ring);
    while (ring_edge < edge_count);
  endtask

  // fewest shifts that leave the wanted fields in R
  function automatic int shift_count(logic [RING_BITS-1:0] target, logic [RING_BITS-1:0] care,
                                     int least);
    bit fits;
    for (int count = least; count < RING_BITS; count++) begin
      fits = 1'b1;
      for (int index = 0; index < RING_BITS - count && fits; index++)
        if (care[index] && (ring_known[index + count] !== 1'b1 ||
                            ring_shadow[index + count] !== target[index]))
          fits = 1'b0;
      if (fits)
        return count;
    end
    return RING_BITS;
  endfunction

  // compare the bits shifted out with the expected result
  function automatic void ring_compare(logic [RING_BITS-1:0] got, int count);
    logic [RING_BITS-1:0] expected;
    logic [RING_BITS-1:0] mask;
    mask = '0;
    for (int index = 0; index < count; index++)
      mask[index] = ring_known[index];
    expected = ring_shadow & mask;
    if ((got & mask) !== expected)
      fail($sformatf("ring result of command %0d (%0d bits shifted out): expected STATUS %0d WRITE %b ADDR 0x%03h DATA 0x%064h, got STATUS %0d WRITE %b ADDR 0x%03h DATA 0x%064h (bits compared 0x%067h)",
                     ring_commands, count, expected[RING_STATUS +: 2], expected[RING_WRITE],
                     expected[RING_ADDR +: 9], expected[DATA_BITS-1:0], got[RING_STATUS +: 2],
                     got[RING_WRITE], got[RING_ADDR +: 9], got[DATA_BITS-1:0], mask));
  endfunction

  // shift bits in, first bit first; ring_out registers R[0] on each edge, so the bit of R[j]
  // appears after the shift edge j + 1
  task automatic serve_shift(logic [RING_BITS-1:0] bits, int count);
    logic [RING_BITS-1:0] got;
    got = 'x;
    ring_wait(ring_free_edge);
    if (ring_out_cleared && ring_out !== 1'b0)
      fail($sformatf("ring_out is %b after the ring reset and before the first shift, expected 0",
                     ring_out));
    ring_out_cleared = 1'b0;
    for (int index = 0; index < count; index++) begin
      if (index > 0) begin
        @(negedge clk_ring);
        got[index - 1] = ring_out;
      end
      ring_in = bits[index];
      ring_shift = 1'b1;
    end
    @(negedge clk_ring);
    got[count - 1] = ring_out;
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_compare(got, count);
    track_status(got, count);
    for (int index = 0; index < RING_BITS; index++) begin
      if (index < RING_BITS - count) begin
        ring_shadow[index] = ring_shadow[index + count];
        ring_known[index] = ring_known[index + count];
      end else begin
        ring_shadow[index] = bits[index - (RING_BITS - count)];
        ring_known[index] = 1'b1;
      end
    end
  endtask

  // shift a command in, shifting the last result out
  task automatic serve_load(logic [RING_BITS-1:0] target, logic [RING_BITS-1:0] care, int least);
    int count;
    count = shift_count(target, care, least);
    $display("[%0t] ring command %0d: %s 0x%03h, %0d shifts", $realtime, ring_commands + 1,
             target[RING_WRITE] ? "write" : "read", target[RING_ADDR +: 9], count);
    serve_shift(target >> (RING_BITS - count), count);
  endtask

  // raise ring_update for one edge and predict the result in R
  task automatic serve_fire(outcome_t outcome);
    logic [8:0] addr;
    logic [DATA_BITS-1:0] data;
    logic [DATA_BITS-1:0] response;
    bit known;
    addr = ring_shadow[RING_ADDR +: 9];
    data = ring_shadow[DATA_BITS-1:0];
    ring_update = 1'b1;
    @(posedge clk_ring);
    last_update_edge = core_edge;
    ring_commands++;
    case (outcome)
      OUTCOME_DONE: begin
        ring_shadow[RING_STATUS +: 2] = STATUS_DONE;
        if (ring_shadow[RING_WRITE]) begin
          register_write(addr, data, last_update_edge);
        end else begin
          response = register_read(addr, known);
          ring_shadow[DATA_BITS-1:0] = response;
          ring_known[DATA_BITS-1:0] = known ? '1 : '0;
        end
      end
      OUTCOME_REFUSED: ring_shadow[RING_STATUS +: 2] = STATUS_REFUSED;
      OUTCOME_MAYBE: begin
        ring_known[RING_STATUS +: 2] = '0;
        if (ring_shadow[RING_WRITE]) begin
          maybe_change = 1'b1;
          register_write(addr, data, last_update_edge);
          maybe_change = 1'b0;
        end else begin
          ring_known[DATA_BITS-1:0] = '0;
        end
      end
      default: begin
        ring_known[RING_STATUS +: 2] = '0;
        if (!ring_shadow[RING_WRITE])
          ring_known[DATA_BITS-1:0] = '0;
      end
    endcase
    @(negedge clk_ring);
    ring_update = 1'b0;
    ring_free_edge = ring_edge + RING_DONE_CYCLES;
  endtask

  // ring requests, served by one process
  task automatic ring_request(ring_kind_t kind, logic [RING_BITS-1:0] bits,
                              logic [RING_BITS-1:0] care, int count, outcome_t outcome);
    request_kind = kind;
    request_bits = bits;
    request_care = care;
    request_count = count;
    request_outcome = outcome;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  initial begin
    request_pending = 1'b0;
    forever begin
      wait (request_pending);
      case (request_kind)
        RING_LOAD: serve_load(request_bits, request_care, request_count);
        RING_SHIFT: serve_shift(request_bits, request_count);
        default: serve_fire(request_outcome);
      endcase
      request_pending = 1'b0;
    end
  end

  task automatic ring_load(bit write, logic [8:0] addr, logic [DATA_BITS-1:0] data,
                           logic [DATA_BITS-1:0] data_care, int least);
    ring_request(RING_LOAD, {2'b00, write, addr, data}, {2'b00, 1'b1, 9'h1ff, data_care}, least,
                 OUTCOME_DONE);
  endtask

  task automatic ring_shift_in(logic [RING_BITS-1:0] bits, int count);
    ring_request(RING_SHIFT, bits, '0, count, OUTCOME_DONE);
  endtask

  task automatic ring_fire(outcome_t outcome);
    ring_request(RING_FIRE, '0, '0, 0, outcome);
  endtask

  // one complete register access
  task automatic ring_access(bit write, logic [8:0] addr, logic [DATA_BITS-1:0] data,
                             logic [DATA_BITS-1:0] data_care);
    ring_load(write, addr, data, data_care, 1);
    ring_fire(OUTCOME_DONE);
  endtask

  task automatic ring_write(logic [8:0] addr, logic [DATA_BITS-1:0] data);
    ring_access(1'b1, addr, data, '1);
  endtask

  // lane control writes care for the bypass bit only
  task automatic ring_bypass(int lane, bit bypass);
    logic [DATA_BITS-1:0] data;
    data = '0;
    data[0] = bypass;
    ring_access(1'b1, ADDR_LANE_CTRL + 9'(lane), data, 256'd1);
  endtask

  task automatic ring_swap(logic [7:0] mask, int index);
    logic [DATA_BITS-1:0] data;
    data = '0;
    data[7:0] = mask;
    data[12:8] = 5'(index);
    ring_access(1'b1, ADDR_SWAP, data, 256'h1fff);
  endtask

  // read with the low bits of the last result shifted out
  task automatic ring_read_low(logic [8:0] addr, int bits);
    ring_load(1'b0, addr, '0, '0, bits);
    ring_fire(OUTCOME_DONE);
  endtask

  // resets

  // The reset acts at the third core edge after the pin falls, and outputs are checked up to it.
  function automatic void core_reset_enter();
    reset_pending = 1'b1;
    reset_clear_edge = core_edge + 3;
  endfunction

  function automatic void core_reset_leave();
    release_edge = core_edge + 1;
    force_valid_until = release_edge + 2 * LATENCY;
    check_state = CHECK_WAIT;
  endfunction

  // Assert the core reset at once for its minimum length and return. The caller is just past a
  // falling core edge, so both pin changes stay clear of the rising edges of either clock.
  task automatic core_reset_start();
    if (core_reset_busy)
      fail("bench: core reset asserted while the last one is still held");
    core_reset_busy = 1'b1;
    rst_core_n = 1'b0;
    core_reset_enter();
    $display("[%0t] core reset asserted for %0d cycles", $realtime, CORE_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
        core_reset_leave();
        core_reset_busy = 1'b0;
      end
    join_none
  endtask

  // R keeps its command or takes the response, so STATUS reads 0 and a read's DATA is unknown
  function automatic void ring_reset_leave();
    ring_shadow[RING_STATUS +: 2] = STATUS_DONE;
    ring_known[RING_STATUS +: 2] = '1;
    if (!ring_shadow[RING_WRITE])
      ring_known[DATA_BITS-1:0] = '0;
    ring_free_edge = ring_edge + 2;
    ring_out_cleared = 1'b1;
  endfunction

  // Optionally hold ring_shift or ring_update from the first ring edge that the reset clears
  // through the last edge that it still ignores after release. Both must leave R unchanged.
  task automatic ring_reset_pulse(hold_t hold);
    int fall_edge;
    int rise_edge;
    string held;
    rst_ring_n = 1'b0;
    fall_edge = ring_edge;
    held = "";
    if (hold == HOLD_SHIFT)
      held = ", ring_shift held";
    else if (hold == HOLD_UPDATE)
      held = ", ring_update held";
    $display("[%0t] ring reset asserted for %0d ring cycles%s", $realtime, RING_RESET_CYCLES,
             held);
    fork
      #(RING_RESET_CYCLES * RING_PERIOD_NS);
      if (hold != HOLD_NONE) begin
        wait (ring_edge >= fall_edge + 2);
        #1;
        ring_in = 1'b1;
        if (hold == HOLD_SHIFT)
          ring_shift = 1'b1;
        else
          ring_update = 1'b1;
      end
    join
    rst_ring_n = 1'b1;
    ring_reset_leave();
    rise_edge = ring_edge;
    if (hold != HOLD_NONE) begin
      wait (ring_edge >= rise_edge + 2);
      #1;
      ring_shift = 1'b0;
      ring_update = 1'b0;
      ring_in = 1'b0;
    end
  endtask

  // wait for the first falling core edge at least 1 ns after a ring edge
  task automatic after_ring_edge(int edge_number);
    wait (ring_edge >= edge_number);
    #1;
    @(negedge clk_core);
    if (ring_edge != edge_number)
      fail($sformatf("bench: ring edge %0d passed before a reset was placed after it", edge_number));
  endtask

  // raise ring_update so that exactly the given ring edge samples it
  task automatic fire_at(int edge_number, outcome_t outcome);
    wait (ring_edge >= edge_number - 1);
    #1;
    if (ring_edge != edge_number - 1)
      fail($sformatf("bench: ring edge %0d passed before its update was raised", edge_number));
    ring_fire(outcome);
  endtask

  // both resets from the first instant, at their minimum lengths, then a latency probe
  task automatic start_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_reset_enter();
    hold_invalid = 1'b1;
    fork
      begin
        #(RING_RESET_CYCLES * RING_PERIOD_NS);
        rst_ring_n = 1'b1;
        ring_reset_leave();
      end
      begin
        #(CORE_RESET_CYCLES * period_ps / 1000.0);
        rst_core_n = 1'b1;
        release_edge = core_edge + 1;
        probe_edge = release_edge + 12;
        check_state = CHECK_PROBE;
      end
    join
    $display("[%0t] both resets released, probing latency at edge %0d", $realtime, probe_edge);
    wait (check_state == CHECK_RUN);
    probe_edge = -1;
    hold_invalid = 1'b0;
  endtask

  // profiles

  // short ring commands

  // R keeps its bits between commands, so a profile write that shifts in only the 12 control
  // bits stores the last word shifted down by 12. Consecutive such writes give profile j the
  // bits [12j+156:12j] of the first word, with D, SH and F_LO[2:0] of each profile at 12j.

  // random word in which every 7-bit field has a bit set
  function automatic logic [DATA_BITS-1:0] dense_word();
    logic [DATA_BITS-1:0] word;
    for (int index = 0; index < DATA_BITS; index += 32)
      word[index +: 32] = $urandom();
    for (int index = 3; index < DATA_BITS; index += 6)
      word[index] = 1'b1;
    return word;
  endfunction

  function automatic logic [DATA_BITS-1:0] plant(logic [DATA_BITS-1:0] word, int position,
                                                 int width, int value);
    for (int index = 0; index < width; index++)
      if (position + index < DATA_BITS)
        word[position + index] = value[index];
    return word;
  endfunction

  // swap fields a later short SWAP command finds
  function automatic logic [DATA_BITS-1:0] plant_swap(logic [DATA_BITS-1:0] word, int position,
                                                      logic [7:0] mask, int index);
    return plant(word, position, 13, {index[4:0], mask});
  endfunction

  // the early fields of profile j of a chain
  function automatic logic [DATA_BITS-1:0] plant_early(logic [DATA_BITS-1:0] word, int step,
                                                       int delay, int shift, int fext_low);
    word = plant(word, CHAIN_STEP * step, 6, delay);
    word = plant(word, CHAIN_STEP * step + 6, 3, shift);
    return plant(word, CHAIN_STEP * step + 9, 3, fext_low);
  endfunction

  // profile j of a chain as the loader decodes it
  function automatic profile_t chain_profile(logic [DATA_BITS-1:0] word, int step);
    return decode_profile(word >> (CHAIN_STEP * step));
  endfunction

  function automatic bit taps_nonzero(profile_t profile);
    if (profile.refl0 == 0 || profile.refl1 == 0 || profile.next0_lo == 0 || profile.next1_lo == 0)
      return 1'b0;
    if (profile.fext0_lo == 0 || profile.fext1_lo == 0 || profile.next0_hi == 0)
      return 1'b0;
    if (profile.next1_hi == 0 || profile.fext0_hi == 0 || profile.fext1_hi == 0)
      return 1'b0;
    for (int tap = 0; tap < MAIN_TAPS; tap++)
      if (profile.main_tap[tap] == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // every coefficient and offset differs between two profiles
  function automatic bit all_fields_differ(profile_t first, profile_t second);
    if (first.delay == second.delay || first.shift == second.shift)
      return 1'b0;
    if (first.fext_lo == second.fext_lo || first.fext_hi == second.fext_hi)
      return 1'b0;
    if (first.refl0 == second.refl0 || first.refl1 == second.refl1)
      return 1'b0;
    if (first.next0_lo == second.next0_lo || first.next1_lo == second.next1_lo)
      return 1'b0;
    if (first.fext0_lo == second.fext0_lo || first.fext1_lo == second.fext1_lo)
      return 1'b0;
    if (first.next0_hi == second.next0_hi || first.next1_hi == second.next1_hi)
      return 1'b0;
    if (first.fext0_hi == second.fext0_hi || first.fext1_hi == second.fext1_hi)
      return 1'b0;
    for (int tap = 0; tap < MAIN_TAPS; tap++)
      if (first.main_tap[tap] == second.main_tap[tap])
        return 1'b0;
    return 1'b1;
  endfunction

  // write a chain of profiles, the first in full
  task automatic chain_write(int lanes[], int indexes[], logic [DATA_BITS-1:0] word);
    $display("[%0t] writing %0d profiles, lane %0d profile %0d first", $realtime, lanes.size(),
             lanes[0], indexes[0]);
    ring_write(profile_address(lanes[0], indexes[0]), word);
    for (int step = 1; step < lanes.size(); step++) begin
      ring_load(1'b1, profile_address(lanes[step], indexes[step]), '0, '0, CHAIN_STEP);
      ring_fire(OUTCOME_DONE);
    end
  endtask

  // leave bypass on the masked lanes
  task automatic filter_lanes(logic [7:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        ring_bypass(lane, 1'b0);
    $display("[%0t] lanes %b filtering", $realtime, mask);
  endtask

  // shared run steps

  task automatic run_edges(int count);
    int stop;
    stop = core_edge + count;
    while (core_edge < stop)
      @(negedge clk_core);
  endtask

  task automatic settle();
    run_edges(bound_edges + 2 * LATENCY);
    while (changes_pending())
      @(negedge clk_core);
  endtask

  function automatic void set_valid_percent(int percent);
    for (int lane = 0; lane < LANES; lane++)
      valid_percent[lane] = percent;
  endfunction

  // count valid output words over a window of traffic
  task automatic measure_load(int count, bit throughput);
    for (int lane = 0; lane < LANES; lane++) begin
      measure_first[lane] = -1;
      measure_last[lane] = -1;
      measure_words[lane] = 0;
    end
    $display("FIGURE load_start_ns %0d", int'($realtime));
    measure_from = core_edge + 1;
    measure_to = measure_from + count - 1;
    run_edges(count + 1);
    $display("FIGURE load_end_ns %0d", int'($realtime));
    if (throughput)
      report_throughput();
  endtask

  function automatic void report_throughput();
    real lowest;
    real gbaud;
    int cycles;
    lowest = 1.0e9;
    for (int lane = 0; lane < LANES; lane++) begin
      cycles = measure_last[lane] - measure_first[lane] + 1;
      if (measure_first[lane] < 0 || cycles <= 0) begin
        fail($sformatf("lane %0d: no valid output in the throughput window", lane));
        gbaud = 0.0;
      end else begin
        gbaud = SYMBOLS * measure_words[lane] / (cycles * period_ps / 1000.0);
      end
      $display("[%0t] lane %0d: %0d valid words over %0d cycles, %.4f GBd", $realtime, lane,
               measure_words[lane], cycles, gbaud);
      if (gbaud < lowest)
        lowest = gbaud;
    end
    $display("FIGURE lane_gbaud %.4f", lowest);
  endfunction

  function automatic void expect_profile(int lane, int index, string what, bit good);
    if (!good)
      fail($sformatf("bench: profile %0d of lane %0d is not %s", index, lane, what));
  endfunction

  // runs

  // full load: every lane filtering with every tap nonzero
  task automatic test_workload();
    int lanes[] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int indexes[] = '{31, 31, 31, 31, 31, 31, 31, 31};
    logic [DATA_BITS-1:0] word;
    bit good;
    set_valid_percent(100);
    for (int attempt = 0; attempt < 100; attempt++) begin
      word = plant_swap(dense_word(), CHAIN_STEP * LANES, 8'hff, 31);
      good = 1'b1;
      for (int step = 0; step < LANES; step++)
        good &= taps_nonzero(chain_profile(word, step));
      if (good)
        break;
    end
    chain_write(lanes, indexes, word);
    ring_swap(8'hff, 31);
    filter_lanes(8'hff);
    for (int lane = 0; lane < LANES; lane++)
      expect_profile(lane, 31, "free of zero taps", taps_nonzero(lane_target[lane].profile));
    settle();
    measure_load(1000, 1'b1);
  endtask

  // idle: every lane in bypass with zero coefficients
  task automatic test_idle();
    set_valid_percent(100);
    run_edges(100);
    measure_load(1000, 1'b0);
  endtask

  // partial load: lanes 0 to 3 on main taps 0 to 5 only
  task automatic test_partial();
    localparam int STRIDE = 139;
    logic [DATA_BITS-1:0] word;
    profile_t profile;
    int last_tap;
    bit good;
    set_valid_percent(100);
    last_tap = PROF_MAIN + 6 * COEF_BITS - 1;

    // A write shifted by 139 takes its main taps 0 to 5 from bits [255:226] of the word before
    // and from that command's own control bits, and its zero fields from zeros of that word.
    word = dense_word();
    word[PROF_R0 +: PROF_MAIN - PROF_R0] = '0;
    word[DATA_BITS-1 -: 2] = 2'b11;
    for (int index = last_tap + 1; index < DATA_BITS - 30; index++)
      word[index] = 1'b0;
    word[PROF_SH +: 3] = 3'(SHIFT_MAX);
    $display("[%0t] writing profile 2 of lane 0 in full", $realtime);
    ring_write(profile_address(0, 2), word);
    for (int lane = 1; lane < 4; lane++) begin
      word = '0;
      word[RING_BITS - STRIDE - 1:0] = ring_shadow[RING_BITS-1:STRIDE];
      word[DATA_BITS-1 -: 30] = dense_word();
      word[DATA_BITS-1 -: 2] = 2'b11;
      if (lane == 3)
        word = plant_swap(word, 200, 8'h0f, 2);
      ring_load(1'b1, profile_address(lane, 2), word, '1, 1);
      ring_fire(OUTCOME_DONE);
    end
    ring_swap(8'h0f, 2);
    filter_lanes(8'h0f);
    for (int lane = 0; lane < 4; lane++) begin
      profile = lane_target[lane].profile;
      good = (profile.refl0 == 0 && profile.refl1 == 0 && profile.next0_lo == 0 &&
              profile.next1_lo == 0 && profile.fext0_lo == 0 && profile.fext1_lo == 0 &&
              profile.next0_hi == 0 && profile.next1_hi == 0 && profile.fext0_hi == 0 &&
              profile.fext1_hi == 0);
      for (int tap = 0; tap < MAIN_TAPS; tap++)
        good &= ((profile.main_tap[tap] != 0) == (tap < 6));
      expect_profile(lane, 2, "a main-taps-0-to-5 profile", good);
    end
    settle();
    measure_load(1000, 1'b0);
  endtask

  // swaps mid-traffic, bypass exit and entry with taps on
  task automatic test_swaps();
    int lanes[] = '{0, 1, 2, 3, 0, 1, 2, 3, 5};
    int indexes[] = '{3, 3, 3, 3, 9, 9, 9, 9, 3};
    int delays[] = '{4, 4, 4, 4, 60, 60, 60, 60, 37};
    int shifts[] = '{2, 2, 2, 2, 4, 4, 4, 4, 3};
    int fext_lows[] = '{1, 1, 1, 1, 6, 6, 6, 6, 5};
    logic [DATA_BITS-1:0] word;
    bit good;
    set_valid_percent(85);
    for (int attempt = 0; attempt < 200; attempt++) begin
      word = dense_word();
      for (int step = 0; step < lanes.size(); step++)
        word = plant_early(word, step, delays[step], shifts[step], fext_lows[step]);
      // A clear bit 108 lets the bypass write of lane 1 take 12 shifts, so the SWAP fields
      // above it reach the bottom of R with the swap's own 12 shifts.
      word = plant(word, CHAIN_STEP * lanes.size(), 1, 0);
      word = plant_swap(word, CHAIN_STEP * (lanes.size() + 1), 8'h0f, 3);
      word = plant_swap(word, 180, 8'h0c, 9);
      word = plant_swap(word, 200, 8'h0c, 3);
      word = plant_swap(word, 220, 8'h0f, 9);
      word = plant_swap(word, 240, 8'h20, 3);
      good = 1'b1;
      for (int step = 0; step < 4; step++)
        good &= all_fields_differ(chain_profile(word, step), chain_profile(word, step + 4));
      good &= taps_nonzero(chain_profile(word, 1));
      good &= taps_nonzero(chain_profile(word, 8));
      if (good)
        break;
    end
    chain_write(lanes, indexes, word);
    for (int step = 0; step < 4; step++)
      expect_profile(lanes[step], 9, "different in every field from profile 3",
                     all_fields_differ(decode_profile(profile_memory[step / 2][{step[0], 5'd3}]),
                                       decode_profile(profile_memory[step / 2][{step[0], 5'd9}])));

    // Lane 1 filters with zero taps when profile 3 arrives, so its neighbour registers must take
    // the words of lanes 0 and 2 at the load edge itself. Every word is valid around the load.
    $display("[%0t] profile 3 loaded while lane 1 filters with zero taps, then bypass exit on lanes 0, 2 and 3",
             $realtime);
    set_valid_percent(100);
    ring_bypass(1, 1'b0);
    ring_swap(8'h0f, 3);
    filter_lanes(8'h0d);
    set_valid_percent(85);
    settle();
    run_edges(100);

    $display("[%0t] both lanes of profile memory 1: D 4 to 60, shift 2 to 4", $realtime);
    ring_swap(8'h0c, 9);
    $display("[%0t] back-to-back swap of the same lanes back to D 4, shift 2", $realtime);
    ring_swap(8'h0c, 3);
    $display("[%0t] lanes 0 to 3 across two memories", $realtime);
    ring_swap(8'h0f, 9);
    settle();

    $display("[%0t] lane 5 filters with zero taps, then a swap turns every tap on", $realtime);
    ring_bypass(5, 1'b0);
    settle();
    run_edges(60);
    ring_swap(8'h20, 3);
    settle();

    $display("[%0t] bypass entry and exit next to filtering lanes", $realtime);
    ring_bypass(2, 1'b1);
    ring_bypass(2, 1'b0);
    ring_bypass(0, 1'b1);
    settle();
    run_edges(100);
  endtask

  // lane that enters bypass on invalid words after the arithmetic checks
  localparam int QUIET_LANE = 3;

  // arithmetic edges: clamped codes, offsets, shifts, saturation, halves, then a bypass entry
  task automatic test_edges();
    int lanes[] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int indexes[] = '{7, 7, 7, 7, 7, 7, 7, 7};
    int delays[] = '{63, 0, 62, 3, 60, 4, 1, 61};
    int fext_lows[] = '{0, 0, 7, 0, 7, 3, 0, 7};
    logic [DATA_BITS-1:0] word;
    profile_t profile;
    bit [15:0] offsets_lo;
    bit [15:0] offsets_hi;
    set_valid_percent(80);
    word = dense_word();
    for (int step = 0; step < LANES; step++)
      word = plant_early(word, step, delays[step], step, fext_lows[step]);
    word = plant_swap(word, CHAIN_STEP * LANES, 8'hff, 7);
    coverage_on = 1'b1;
    chain_write(lanes, indexes, word);
    ring_swap(8'hff, 7);
    filter_lanes(8'hff);
    offsets_lo = '0;
    offsets_hi = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      profile = lane_target[lane].profile;
      $display("[%0t] lane %0d: D code %0d loads as %0d, shift %0d, F_LO %0d, F_HI %0d", $realtime,
               lane, delays[lane], profile.delay, profile.shift, profile.fext_lo, profile.fext_hi);
      if (lane > 0)
        offsets_lo[profile.fext_lo] = 1'b1;
      if (lane < LANES - 1)
        offsets_hi[profile.fext_hi] = 1'b1;
    end
    if (!offsets_lo[0] || !offsets_lo[15] || !offsets_hi[0] || !offsets_hi[15])
      fail($sformatf("bench: FEXT offsets 0 and 15 not both used (lo %b hi %b)", offsets_lo,
                     offsets_hi));
    settle();
    run_edges(400);
    coverage_on = 1'b0;
    $display("[%0t] saturation high %0d low %0d", $realtime, cover_sat_high, cover_sat_low);
    if (cover_sat_high == 0 || cover_sat_low == 0)
      fail("edges: saturation not reached both ways");
    for (int shift = 1; shift <= SHIFT_MAX; shift++) begin
      $display("[%0t] shift %0d: exact halves positive %0d negative %0d", $realtime, shift,
               cover_half_pos[shift], cover_half_neg[shift]);
      if (cover_half_pos[shift] == 0 || cover_half_neg[shift] == 0)
        fail($sformatf("edges: exact halves at shift %0d not reached both ways", shift));
    end

    // A filtering lane that enters bypass on invalid words has neither filtered nor mapped codes
    // to load, so its code registers must still clear the last filtered codes.
    $display("[%0t] lane %0d enters bypass while its words are invalid", $realtime, QUIET_LANE);
    valid_percent[QUIET_LANE] = 0;
    run_edges(2 * LATENCY);
    ring_bypass(QUIET_LANE, 1'b1);
    settle();
    run_edges(2 * LATENCY);
    valid_percent[QUIET_LANE] = 80;
  endtask

  // register access, read-back of whole words and ring corner cases
  task automatic test_ring();
    logic [DATA_BITS-1:0] word;
    logic [11:0] command;
    set_valid_percent(90);

    $display("[%0t] lane control, swap and unmapped registers after reset", $realtime);
    ring_read_low(ADDR_LANE_CTRL, 17);
    ring_read_low(ADDR_LANE_CTRL + 9'd7, 17);
    ring_read_low(ADDR_SWAP, 17);
    ring_read_low(9'h008, 17);
    ring_read_low(9'h0a5, 17);

    // Lane 4 takes the word shifted by 12, so the two profiles differ in shift. The SWAP fields
    // at bit 24 serve a later swap of lane 4 alone, shifted in behind a read of its profile.
    $display("[%0t] whole profile word written and read back", $realtime);
    word = plant_early(dense_word(), 0, 21, 1, 2);
    word = plant_early(word, 1, 45, 4, 5);
    word = plant_swap(word, CHAIN_STEP * 2, 8'h10, 26);
    ring_write(profile_address(5, 26), plant_swap(word, 48, 8'h20, 26));
    ring_load(1'b1, profile_address(4, 26), '0, '0, CHAIN_STEP);
    ring_fire(OUTCOME_DONE);
    ring_read_low(profile_address(5, 26), CHAIN_STEP);
    expect_profile(4, 26, "free of zero taps",
                   taps_nonzero(decode_profile(profile_memory[2][{1'b0, 5'd26}])));
    expect_profile(5, 26, "free of zero taps",
                   taps_nonzero(decode_profile(profile_memory[2][{1'b1, 5'd26}])));

    $display("[%0t] lanes 4 and 5 filter with zero taps", $realtime);
    ring_bypass(4, 1'b0);
    ring_bypass(5, 1'b0);

    $display("[%0t] unmapped writes are ignored", $realtime);
    word = plant_swap('0, CHAIN_STEP * 2, 8'h30, 26);
    ring_load(1'b1, 9'h011, word, '1, RING_BITS);
    ring_fire(OUTCOME_DONE);
    ring_load(1'b1, 9'h0ff, '0, '0, CHAIN_STEP);
    ring_fire(OUTCOME_DONE);

    // The swap turns every tap on while both lanes filter, so the neighbour registers must take
    // the words at the load edge itself. Every word is valid around the loads.
    $display("[%0t] swap of lanes 4 and 5 with a read of their memory right behind", $realtime);
    set_valid_percent(100);
    ring_swap(8'h30, 26);
    ring_read_low(profile_address(4, 26), CHAIN_STEP);
    set_valid_percent(90);

    // The profile bus then carries lane 4's shift, which lane 5 must not take.
    $display("[%0t] lane 4 loads profile 26 again while lane 5 filters", $realtime);
    ring_swap(8'h10, 26);
    ring_read_low(ADDR_LANE_CTRL + 9'd4, 24);
    ring_read_low(ADDR_LANE_CTRL + 9'd5, 24);
    ring_read_low(ADDR_SWAP, 24);
    settle();

    $display("[%0t] shifts and updates while busy are ignored", $realtime);
    ring_load(1'b0, profile_address(4, 26), '0, '0, CHAIN_STEP);
    ring_fire(OUTCOME_DONE);
    for (int cycle = 0; cycle < 3; cycle++) begin
      ring_in = 1'b1;
      ring_shift = 1'b1;
      @(negedge clk_ring);
    end
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
    ring_in = 1'b0;

    $display("[%0t] shift with update: the update is ignored", $realtime);
    command = {2'b00, 1'b0, 9'h008};
    ring_shift_in(RING_BITS'(command), CHAIN_STEP - 1);
    ring_in = command[CHAIN_STEP - 1];
    ring_shift = 1'b1;
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;
    ring_shadow = {command[CHAIN_STEP - 1], ring_shadow[RING_BITS-1:1]};
    ring_known = {1'b1, ring_known[RING_BITS-1:1]};

    $display("[%0t] the profile in use on lane 5 rewritten, then loaded", $realtime);
    ring_load(1'b1, profile_address(5, 26), '0, '0, CHAIN_STEP);
    ring_fire(OUTCOME_DONE);
    run_edges(100);
    ring_swap(8'h20, 26);
    settle();
    run_edges(100);
  endtask

  // reset run

  // Every trial is a lane control write that changes the mode of its lane, so the outputs show
  // whether and when the core ran it. Its STATUS moves down R with the commands that follow and
  // is read as it leaves ring_out, the last ones in a full shift at the end of the run.
  localparam int TRIAL_LANE = 5;
  localparam int PENDING_LANE = 6;

  function automatic int new_trial(string name, logic [3:0] allowed, effect_rule_t rule);
    int trial;
    trial = trial_count;
    if (trial >= TRIAL_MAX)
      $fatal(1, "bench: more than %0d reset trials", TRIAL_MAX);
    trial_count++;
    trial_name[trial] = name;
    trial_allowed[trial] = allowed;
    trial_rule[trial] = rule;
    trial_status_at[trial][0] = -1;
    trial_status_at[trial][1] = -1;
    trial_status[trial] = 2'bxx;
    trial_effect[trial] = 1'b0;
    trial_active = trial;
    $display("[%0t] trial %0d: %s", $realtime, trial, name);
    return trial;
  endfunction

  // the trial's STATUS is now at the top of R
  function automatic void close_trial(int trial);
    trial_status_at[trial][0] = RING_STATUS;
    trial_status_at[trial][1] = RING_STATUS + 1;
    trial_active = -1;
  endfunction

  // follow the STATUS bits of the trials as R shifts
  function automatic void track_status(logic [RING_BITS-1:0] got, int count);
    for (int trial = 0; trial < trial_count; trial++)
      for (int index = 0; index < 2; index++) begin
        if (trial_status_at[trial][index] < 0)
          continue;
        if (trial_status_at[trial][index] < count) begin
          trial_status[trial][index] = got[trial_status_at[trial][index]];
          trial_status_at[trial][index] = -1;
        end else begin
          trial_status_at[trial][index] -= count;
        end
      end
  endfunction

  function automatic string status_list(logic [3:0] allowed);
    string text;
    text = "";
    for (int status = 0; status < 4; status++)
      if (allowed[status])
        text = (text == "") ? $sformatf("%0d", status) : $sformatf("%s or %0d", text, status);
    return text;
  endfunction

  // judge one trial from its STATUS and what the outputs showed
  function automatic void judge_trial(int trial);
    logic [1:0] status;
    string effect_text;
    string name;
    status = trial_status[trial];
    name = $sformatf("trial %0d, %s", trial, trial_name[trial]);
    if (trial_effect[trial])
      effect_text = "took effect";
    else
      effect_text = "showed no effect";
    $display("[%0t] %s: STATUS %0d, the write %s", $realtime, name, status, effect_text);
    if ($isunknown(status) || !trial_allowed[trial][status])
      fail($sformatf("%s: STATUS %0d, expected %s", name, status,
                     status_list(trial_allowed[trial])));
    case (trial_rule[trial])
      EFFECT_SEEN: begin
        if (!trial_effect[trial])
          fail($sformatf("%s: the write did not take effect", name));
      end
      EFFECT_NONE: begin
        if (trial_effect[trial])
          fail($sformatf("%s: the write took effect", name));
      end
      EFFECT_STATUS: begin
        if (trial_effect[trial] != (status === STATUS_DONE))
          fail($sformatf("%s: STATUS %0d but the write %s", name, status, effect_text));
      end
      default: ;
    endcase
  endfunction

  // shift in a lane control write and leave the update to the trial
  task automatic load_lane_write(int lane, bit bypass);
    logic [DATA_BITS-1:0] data;
    data = '0;
    data[0] = bypass;
    ring_load(1'b1, ADDR_LANE_CTRL + 9'(lane), data, 256'd1, 1);
  endtask

  // One reset placed 1 to 2 ns into a ring cycle of a transfer, counted from the update edge.
  // The core acknowledges within 12 core cycles of the request and the ring copies the response
  // 3 or 4 ring cycles after the update. A core reset from cycle 1 on therefore finds the write
  // run, from cycle 2 on the outputs show it before the reset acts, and from cycle 4 on the
  // response is already in R. A ring reset leaves STATUS 0 and lets the core finish.
  task automatic sweep_trial(reset_kind_t kind, int cycle, bit bypass, hold_t hold);
    int trial;
    int update_edge;
    logic [3:0] allowed;
    effect_rule_t rule;
    string what;
    allowed = ALLOW_DONE;
    rule = (cycle >= 2) ? EFFECT_SEEN : EFFECT_ANY;
    if (kind == RESET_CORE && cycle <= 2)
      allowed = ALLOW_ABORTED;
    else if (kind == RESET_CORE && cycle == 3)
      allowed = ALLOW_DONE | ALLOW_ABORTED;
    if (kind == RESET_RING) begin
      what = "ring reset";
      rule = EFFECT_SEEN;
    end else if (kind == RESET_CORE) begin
      what = "core reset";
    end else begin
      what = "core and ring resets";
    end
    load_lane_write(TRIAL_LANE, bypass);
    trial = new_trial($sformatf("%s from ring cycle %0d of a transfer", what, cycle), allowed,
                      rule);
    update_edge = ring_edge + 1;
    fork
      ring_fire(kind == RESET_RING ? OUTCOME_DONE : OUTCOME_MAYBE);
      begin
        after_ring_edge(update_edge + cycle);
        if (kind != RESET_RING)
          core_reset_start();
        if (kind != RESET_CORE)
          ring_reset_pulse(hold);
      end
    join

    // a transfer that met the core reset ends within 8 ring cycles of its release
    if (kind == RESET_CORE) begin
      wait (!core_reset_busy);
      ring_free_edge = ring_edge + RING_DONE_CYCLES;
    end
    close_trial(trial);
  endtask

  // a command shifted in before a ring reset and updated in the first ring cycle after it
  task automatic pending_trial();
    int trial;
    load_lane_write(PENDING_LANE, 1'b0);
    trial = new_trial("update in the first ring cycle after a ring reset", ALLOW_DONE,
                      EFFECT_SEEN);
    after_ring_edge(ring_edge + 1);
    ring_reset_pulse(HOLD_NONE);
    fire_at(ring_free_edge + 1, OUTCOME_DONE);
    close_trial(trial);
  endtask

  // updates at the ring edges that the reset tables name around a core reset
  task automatic edge_trials();
    int trial;
    int edge_number;

    // sent before the ring sees the reset, so the request meets the core's first cycle out of it
    for (int count = 1; count <= 2; count++) begin
      load_lane_write(TRIAL_LANE, 1'b0);
      trial = new_trial($sformatf("update at ring edge %0d after the core reset falls", count),
                        ALLOW_ABORTED, EFFECT_NONE);
      after_ring_edge(ring_edge + 1);
      edge_number = ring_edge;
      core_reset_start();
      fire_at(edge_number + count, OUTCOME_UNKNOWN);
      wait (!core_reset_busy);
      ring_free_edge = ring_edge + RING_DONE_CYCLES;
      close_trial(trial);
    end

    load_lane_write(TRIAL_LANE, 1'b0);
    trial = new_trial("updates at ring edge 4 after the core reset falls and 1 after it rises",
                      ALLOW_REFUSED, EFFECT_NONE);
    after_ring_edge(ring_edge + 1);
    edge_number = ring_edge;
    core_reset_start();
    fire_at(edge_number + 4, OUTCOME_REFUSED);
    wait (!core_reset_busy);
    fire_at(ring_edge + 1, OUTCOME_REFUSED);
    close_trial(trial);

    load_lane_write(TRIAL_LANE, 1'b0);
    trial = new_trial("update at ring edge 3 after the core reset rises",
                      ALLOW_DONE | ALLOW_REFUSED, EFFECT_STATUS);
    after_ring_edge(ring_edge + 1);
    core_reset_start();
    wait (!core_reset_busy);
    fire_at(ring_edge + 3, OUTCOME_MAYBE);
    close_trial(trial);

    load_lane_write(TRIAL_LANE, 1'b0);
    trial = new_trial("updates at ring edges 2 and 4 after the core reset rises", ALLOW_DONE,
                      EFFECT_SEEN);
    after_ring_edge(ring_edge + 1);
    core_reset_start();
    wait (!core_reset_busy);
    edge_number = ring_edge;
    fire_at(edge_number + 2, OUTCOME_REFUSED);
    fire_at(edge_number + 4, OUTCOME_DONE);
    close_trial(trial);
  endtask

  // resets alone and together at their minimum lengths, in traffic, in every ring cycle of a
  // transfer and at the edges of the core reset
  task automatic test_resets();
    int lanes[] = '{3, 4, 5};
    int indexes[] = '{12, 12, 12};
    logic [DATA_BITS-1:0] word;
    logic [DATA_BITS-1:0] data;
    set_valid_percent(90);
    valid_percent[TRIAL_LANE] = 100;
    valid_percent[PENDING_LANE] = 100;
    word = plant_swap(dense_word(), CHAIN_STEP * lanes.size(), 8'h38, 12);
    chain_write(lanes, indexes, word);
    ring_swap(8'h38, 12);
    filter_lanes(8'h18);
    settle();

    $display("[%0t] ring reset alone, lane %0d in and out of bypass", $realtime, TRIAL_LANE);
    for (int cycle = 0; cycle < RING_DONE_CYCLES; cycle++)
      sweep_trial(RESET_RING, cycle, cycle % 2 == 1, cycle % 2 == 1 ? HOLD_UPDATE : HOLD_SHIFT);
    pending_trial();

    // Descending cycles let the first core reset meet lanes filtering with profile 12, and the
    // bypass exits after it show that the reset cleared the coefficients.
    $display("[%0t] core reset alone, lane %0d leaving bypass", $realtime, TRIAL_LANE);
    for (int cycle = RING_DONE_CYCLES - 1; cycle >= 0; cycle--)
      sweep_trial(RESET_CORE, cycle, 1'b0, HOLD_NONE);

    $display("[%0t] both resets together, lane %0d leaving bypass", $realtime, TRIAL_LANE);
    for (int cycle = RING_DONE_CYCLES - 1; cycle >= 0; cycle--)
      sweep_trial(RESET_BOTH, cycle, 1'b0, HOLD_NONE);

    $display("[%0t] updates at the edges of the core reset", $realtime);
    edge_trials();

    // A full-length SWAP brings the last STATUS out of R. It loads profile 12 again, and lane 3
    // filtering with it shows that no reset touched the profile memories.
    $display("[%0t] STATUS of every trial shifted out, lanes 3 and 4 back to profile 12",
             $realtime);
    data = '0;
    data[7:0] = 8'h18;
    data[12:8] = 5'd12;
    ring_load(1'b1, ADDR_SWAP, data, '1, RING_BITS);
    ring_fire(OUTCOME_DONE);
    ring_bypass(3, 1'b0);
    settle();
    for (int trial = 0; trial < trial_count; trial++)
      judge_trial(trial);
  endtask

  // sequence

  task automatic finish_bench();
    settle();
    if (ring_commands > 0)
      ring_read_low(9'h0ff, 24);
    run_edges(2 * LATENCY);
    $display("[%0t] %0d words checked, %0d configuration changes tracked, latest %0d edges after its update",
             $realtime, words_checked, change_count, change_delay_max);
    if (!latency_measured)
      fail("latency never measured");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    error_count = 0;
    words_checked = 0;
    mismatch_reports = 0;
    change_count = 0;
    change_delay_max = 0;
    latency = LATENCY;
    latency_measured = 1'b0;
    check_state = CHECK_RESET;
    reset_pending = 1'b0;
    core_reset_busy = 1'b0;
    maybe_change = 1'b0;
    trial_active = -1;
    trial_count = 0;
    ring_out_cleared = 1'b0;
    probe_edge = -1;
    hold_invalid = 1'b1;
    force_valid_until = -1;
    measure_from = -1;
    measure_to = -1;
    coverage_on = 1'b0;
    ring_commands = 0;
    ring_free_edge = 0;
    ring_shadow = '0;
    ring_known = '0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sym_valid = '0;
    sym_data = '0;
    cover_sat_high = 0;
    cover_sat_low = 0;
    for (int shift = 0; shift <= SHIFT_MAX; shift++) begin
      cover_half_pos[shift] = 0;
      cover_half_neg[shift] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model[lane] = new();
      valid_percent[lane] = 100;
      change_active[lane] = 1'b0;
      change_trial[lane] = -1;
    end
    for (int memory = 0; memory < 4; memory++)
      for (int row = 0; row < 64; row++)
        profile_known[memory][row] = 1'b0;
    $display("[%0t] run %s, seed %0d, core period %0d ps", $realtime, test_name, seed, period_ps);

    start_up();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "partial": test_partial();
      "swaps": test_swaps();
      "edges": test_edges();
      "ring": test_ring();
      "resets": test_resets();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

  // watchdog
  initial begin
    #1ms;
    fail("watchdog: run did not finish within 1 ms of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
