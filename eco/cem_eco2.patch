diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-24 14:44:35.774539326 +0000
+++ b/doc/interface.rst	2026-12-24 15:16:00.015553993 +0000
@@ -156,7 +156,7 @@
    * - ``ctl_bypass``
      - in
      - 1
-     - LANE_CTRL[i] bypass bit
+     - LANE_CTRL[i] bypass bit, held at 1 in release 1.3 until one edge after the lane's first load since the core reset
      - sampled at edge 2 with the word
    * - ``dac_valid``, ``dac_code``
      - out
@@ -194,7 +194,7 @@
    * - [0]
      - read, write
      - 1
-     - bypass: 1 maps symbols to codes, 0 filters with the loaded profile
+     - bypass: 1 maps symbols to codes, 0 filters with the loaded profile. In release 1.3 a lane maps symbols with either value until its first load since the core reset, and the bit reads back as written
    * - [12:8]
      - read
      - 0
@@ -305,6 +305,8 @@
      - returns the stored word, and the swap is not affected
    * - a SWAP to a lane in bypass
      - The profile loads and the lane keeps mapping symbols. The first filtered word after bypass ends uses the new profile
+   * - a SWAP to a lane whose bypass bit is 0 and that has not been loaded since the core reset
+     - In release 1.3 the lane maps symbols until the load, and its first filtered word is the first word of the new profile, captured at E2
    * - a LANE_CTRL write and a swap of the same lane
      - independent. Each takes effect on its own word (specification, section Where a change takes effect), and their order is free
    * - a ring command while the core is in reset
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst	2026-12-24 14:44:35.774761626 +0000
+++ b/doc/spec.rst	2026-12-24 15:39:08.292002229 +0000
@@ -132,6 +132,12 @@
 modes. Each lane's mode is the bypass bit of its LANE_CTRL register, which resets to 1, so every lane
 starts in bypass after a core reset.
 
+From release 1.3 a lane also maps symbols while no profile has been loaded into it since the core
+reset, whatever its bypass bit. Before release 1.3 such a lane filtered with the reset profile, whose
+coefficients are all 0, and its flat output looked like a loss of signal to a far-end receiver. The
+lane starts to filter on the first word of its first profile, and from then on the bypass bit alone
+selects the mode. LANE_CTRL still reads the bypass bit as written, beside the loaded flag.
+
 Profiles
 --------
 
@@ -398,6 +404,17 @@
      - X (LANE_CTRL written)
      - X-1
      - X+6
+   * - first profile since the core reset, with the bypass bit at 0 (release 1.3)
+     - E2+1 (loaded flag set at E2, ``ctl_bypass`` falls one edge later)
+     - E2
+     - E2+7
+
+In release 1.3 the top drives ``ctl_bypass`` with the bypass bit ORed with the inverse of the lane's
+loaded flag, delayed by one core edge. By the rule above the first filtered word is then the word
+captured at E2, the first word of the new profile. Taken from the flag directly, ``ctl_bypass``
+would fall at E2, and the word captured at E2-1 would leave as zero codes, filtered with the reset
+profile. The delayed flag has no reset, because the bypass bit resets to 1 and holds the lane in
+bypass while the flag settles.
 
 The registers that hold a word's previous symbols (own previous word, both neighbours and the history
 entry) are gated by the profile's flags only, not by bypass, so the first filtered word after bypass
@@ -626,6 +643,14 @@
 rules of section Configuration ring, and trials are numbered as the run prints them. The four-state
 reset check is the project's own (``make check-reset-x``).
 
+In release 1.3 a lane control write to a lane that has not been loaded since the core reset changes
+no code. After every core reset +test=resets therefore loads profile 12 into both trial lanes (5 and
+6) before the next trial, and it reads their LANE_CTRL back after the last trial. A write that ran on
+a lane before that load shows at the load, where the lane starts to filter. Trials 28 and 29 are
+judged there, and a write that trials 25 to 27 must not run would show there too. A change whose old
+and new codes agree over its whole window fails as not observable, so no trial is credited with an
+effect that the outputs cannot show.
+
 .. list-table::
    :header-rows: 1
 
@@ -634,7 +659,7 @@
      - Not run in full
    * - each reset alone in mid-traffic
      - +test=resets with lanes 3 and 4 filtering and 90 to 100 % valid words: a ring reset in trials 0 to 7, a core reset in trials 9 to 16 and 25 to 29. The codes are checked unchanged through a ring reset. Through a core reset they are checked up to the second core edge after the pin falls and are 0 from the third, and the writes and the swap that follow check the cleared lane state and the kept profile memories
-     - Only the first core reset (trial 9) meets lanes that filter with nonzero taps, and the later ones meet lanes in bypass or with zero coefficients. Four mutants of the reset term in a gated register's enable survive (r09), so a value held behind a closed gate across a core reset is not shown to be cleared
+     - Lanes 3 and 4 filter with nonzero taps up to the first core reset (trial 9) only. Of the later core resets, those from ring cycle 2 on meet lane 5 filtering with profile 12, and the others meet lanes in bypass. Four mutants of the reset term in a gated register's enable survive (r09), so a value held behind a closed gate across a core reset is not shown to be cleared
    * - an access in the first cycle after each reset ends
      - +test=resets. After every core reset, valid words are driven on every lane in every cycle, the words at core edges 1 and 2 after the release must be ignored, and the word at edge 3 must be the first captured. Updates at ring edges 1 and 2 after the core reset rises are refused, at edge 3 STATUS must match the outputs, and at edge 4 the write runs (trials 27 to 29). After every ring reset the next command shifts from ring edge 3, ``ring_out`` is checked 0 before it, and trial 8 updates at edge 3 and must run with STATUS 0
      - No update is placed at the first ring edge that both rows allow after both resets together. An update at ring edge 3 after the core reset falls is not tried. The reset at the start of each run keeps the inputs idle and probes at core edge 13
@@ -643,7 +668,7 @@
      - Simulation never loses the first synchronizer edge to metastability, so that margin is not exercised. No run reads a history entry through a nonzero reflection tap within 60 cycles of a core reset's release, so the history sweep, which sets 64 of the 68 cycles, is not observed
    * - both resets together
      - the start of every run (inputs idle) and the four-state check, and +test=resets trials 17 to 24 in mid-traffic, which must end with STATUS 0 and, from ring cycle 2 on, with the write seen
-     - Trials 17 to 24 meet only lanes in bypass or with zero coefficients. The ring reset is always released first, as the minimum lengths order them
+     - Of trials 17 to 24, those from ring cycle 2 on meet lane 5 filtering with profile 12, and the others meet only lanes in bypass. The ring reset is always released first, as the minimum lengths order them
    * - a random start state
      - the sign-off's gate-level runs: all seven runs on the synthesized and the final netlists from three random starts and from all ones, memories included (r06, r09). The four-state check: RTL and final netlists from unknown values, both resets, then ``dac_valid``, ``ring_out`` and ``scan_out`` known in all 400 core cycles after them, with random symbols on every lane (r08)
      - Gate-level runs have no cell delays. The four-state check keeps the ring and scan idle and does not judge ``dac_code`` (none was unknown in r08)
@@ -1099,3 +1124,15 @@
 symbols. It must reach, at every shift from 0 to 4, a rounded result of exactly -128 and one below
 -128, with an exact half among the results of -128 at shifts 1 to 4, and 127 and a result above 127.
 In every run, no code may read 1000_0000 at any lane's port in any cycle that the bench judges.
+
+Release 1.3's bench adds one run and one check. ``+test=first_load`` clears the bypass bit of lanes
+not loaded since the core reset, in mid-traffic, and then loads them at full load: after the reset
+at the start of the run, after a core reset and after a ring reset alone. Every lane is cleared so
+once. Each lane must keep mapping symbols until its load, and must then change on the same word as a
+filtering lane of another memory that takes the same SWAP's profile, or four words after the first
+lane of its own memory. In every run, a valid word of zero codes may follow a valid mapped word only
+where the reference model filters to zero (assertion ``no_flat_word``). The lanes that filter with
+zero taps in +test=swaps and +test=ring are loaded with a profile of zero taps first. The filtering
+lanes of +test=saturation and lane 3 of +test=ring leave bypass before their first load. With lane 5
+in trials 28 and 29 of +test=resets, the runs other than +test=first_load thus take every lane from
+mapping to filtering at a first load too.
diff -ruN a/model/cem_model_pkg.sv b/model/cem_model_pkg.sv
--- a/model/cem_model_pkg.sv	2026-12-24 14:44:35.772806600 +0000
+++ b/model/cem_model_pkg.sv	2026-12-24 15:00:26.914636287 +0000
@@ -32,6 +32,7 @@
   typedef struct {
     profile_t profile;
     bit bypass;
+    bit loaded;
   } lane_config_t;
 
   // Gray levels
@@ -106,9 +107,15 @@
     lane_config_t config_value;
     config_value.profile = decode_profile('0);
     config_value.bypass = 1'b1;
+    config_value.loaded = 1'b0;
     return config_value;
   endfunction
 
+  // A lane maps symbols in bypass and until its first profile load since the core reset.
+  function automatic bit lane_maps(lane_config_t config_value);
+    return config_value.bypass || !config_value.loaded;
+  endfunction
+
   function automatic bit same_profile(profile_t first, profile_t second);
     if (first.delay != second.delay || first.shift != second.shift)
       return 1'b0;
@@ -131,11 +138,18 @@
   endfunction
 
   function automatic bit same_config(lane_config_t first, lane_config_t second);
-    if (first.bypass != second.bypass)
+    if (first.bypass != second.bypass || first.loaded != second.loaded)
       return 1'b0;
     return same_profile(first.profile, second.profile);
   endfunction
 
+  // two configurations that give the same codes for every input
+  function automatic bit same_codes(lane_config_t first, lane_config_t second);
+    if (lane_maps(first) || lane_maps(second))
+      return lane_maps(first) == lane_maps(second);
+    return same_profile(first.profile, second.profile);
+  endfunction
+
   // symbol history of one lane
   class cem_lane_model;
 
@@ -196,7 +210,7 @@
   // code of output symbol k of the newest word
   function automatic int lane_code(lane_config_t config_value, cem_lane_model own,
                                    cem_lane_model lo, cem_lane_model hi, int k);
-    if (config_value.bypass)
+    if (lane_maps(config_value))
       return BYPASS_STEP * own.symbol(k);
     return round_code(lane_sum(config_value.profile, own, lo, hi, k), config_value.profile.shift);
   endfunction
diff -ruN a/rtl/cem_config.sv b/rtl/cem_config.sv
--- a/rtl/cem_config.sv	2026-12-24 14:44:35.769395278 +0000
+++ b/rtl/cem_config.sv	2026-12-24 14:44:36.013956244 +0000
@@ -18,6 +18,7 @@
 
   // lane control
   output logic [LANES-1:0]               lane_bypass,
+  output logic [LANES-1:0]               tile_bypass,
 
   // loader
   output logic                           swap_write,
@@ -64,6 +65,7 @@
   logic transfer_clk;
   logic bypass_write;
   logic bypass_clk;
+  logic [LANES-1:0] loaded_delay;
 
   // Keep the request synchronizer running through a core reset, so that a
   // request pending across the reset is seen high and aborted.
@@ -211,6 +213,15 @@
     end
   end
 
+  // Keep a lane in bypass until one edge after its first load, so that the
+  // first filtered word is the one captured at the load's strobe. The delay
+  // needs no reset: lane_bypass resets high and holds the lane meanwhile.
+  always_ff @(posedge clk) begin
+    loaded_delay <= loaded;
+  end
+
+  assign tile_bypass = lane_bypass | ~loaded_delay;
+
   // post swaps to the loader
   assign swap_write = (state == EXECUTE) & write & swap_access;
   assign swap_mask = transfer_data[LANES-1:0];
diff -ruN a/rtl/cem_top.sv b/rtl/cem_top.sv
--- a/rtl/cem_top.sv	2026-12-24 14:44:35.772010669 +0000
+++ b/rtl/cem_top.sv	2026-12-24 14:44:36.014513669 +0000
@@ -53,6 +53,7 @@
   logic [PAIRS*PROF_TILE_BITS-1:0] prof_data;
   logic [LANES-1:0] prof_load;
   logic [LANES-1:0] lane_bypass;
+  logic [LANES-1:0] tile_bypass;
   logic swap_write;
   logic [LANES-1:0] swap_mask;
   logic [4:0] swap_index;
@@ -266,6 +267,7 @@
     .response_aborted  (response_aborted),
     .transfer_data     (transfer_data),
     .lane_bypass       (lane_bypass),
+    .tile_bypass       (tile_bypass),
     .swap_write        (swap_write),
     .swap_mask         (swap_mask),
     .swap_index        (swap_index),
@@ -312,7 +314,7 @@
     .hist_data    (hist_data[0*HIST_BITS +: HIST_BITS]),
     .prof_data    (prof_data[0*PROF_TILE_BITS +: PROF_TILE_BITS]),
     .prof_load    (prof_load[0]),
-    .ctl_bypass   (lane_bypass[0]),
+    .ctl_bypass   (tile_bypass[0]),
     .dac_valid    (dac_valid[0]),
     .dac_code     (dac_code[0*CODE_WORD_BITS +: CODE_WORD_BITS]),
     .scan_en      (scan_en),
@@ -332,7 +334,7 @@
     .hist_data    (hist_data[1*HIST_BITS +: HIST_BITS]),
     .prof_data    (prof_data[0*PROF_TILE_BITS +: PROF_TILE_BITS]),
     .prof_load    (prof_load[1]),
-    .ctl_bypass   (lane_bypass[1]),
+    .ctl_bypass   (tile_bypass[1]),
     .dac_valid    (dac_valid[1]),
     .dac_code     (dac_code[1*CODE_WORD_BITS +: CODE_WORD_BITS]),
     .scan_en      (scan_en),
@@ -352,7 +354,7 @@
     .hist_data    (hist_data[2*HIST_BITS +: HIST_BITS]),
     .prof_data    (prof_data[1*PROF_TILE_BITS +: PROF_TILE_BITS]),
     .prof_load    (prof_load[2]),
-    .ctl_bypass   (lane_bypass[2]),
+    .ctl_bypass   (tile_bypass[2]),
     .dac_valid    (dac_valid[2]),
     .dac_code     (dac_code[2*CODE_WORD_BITS +: CODE_WORD_BITS]),
     .scan_en      (scan_en),
@@ -372,7 +374,7 @@
     .hist_data    (hist_data[3*HIST_BITS +: HIST_BITS]),
     .prof_data    (prof_data[1*PROF_TILE_BITS +: PROF_TILE_BITS]),
     .prof_load    (prof_load[3]),
-    .ctl_bypass   (lane_bypass[3]),
+    .ctl_bypass   (tile_bypass[3]),
     .dac_valid    (dac_valid[3]),
     .dac_code     (dac_code[3*CODE_WORD_BITS +: CODE_WORD_BITS]),
     .scan_en      (scan_en),
@@ -392,7 +394,7 @@
     .hist_data    (hist_data[4*HIST_BITS +: HIST_BITS]),
     .prof_data    (prof_data[2*PROF_TILE_BITS +: PROF_TILE_BITS]),
     .prof_load    (prof_load[4]),
-    .ctl_bypass   (lane_bypass[4]),
+    .ctl_bypass   (tile_bypass[4]),
     .dac_valid    (dac_valid[4]),
     .dac_code     (dac_code[4*CODE_WORD_BITS +: CODE_WORD_BITS]),
     .scan_en      (scan_en),
@@ -412,7 +414,7 @@
     .hist_data    (hist_data[5*HIST_BITS +: HIST_BITS]),
     .prof_data    (prof_data[2*PROF_TILE_BITS +: PROF_TILE_BITS]),
     .prof_load    (prof_load[5]),
-    .ctl_bypass   (lane_bypass[5]),
+    .ctl_bypass   (tile_bypass[5]),
     .dac_valid    (dac_valid[5]),
     .dac_code     (dac_code[5*CODE_WORD_BITS +: CODE_WORD_BITS]),
     .scan_en      (scan_en),
@@ -432,7 +434,7 @@
     .hist_data    (hist_data[6*HIST_BITS +: HIST_BITS]),
     .prof_data    (prof_data[3*PROF_TILE_BITS +: PROF_TILE_BITS]),
     .prof_load    (prof_load[6]),
-    .ctl_bypass   (lane_bypass[6]),
+    .ctl_bypass   (tile_bypass[6]),
     .dac_valid    (dac_valid[6]),
     .dac_code     (dac_code[6*CODE_WORD_BITS +: CODE_WORD_BITS]),
     .scan_en      (scan_en),
@@ -452,7 +454,7 @@
     .hist_data    (hist_data[7*HIST_BITS +: HIST_BITS]),
     .prof_data    (prof_data[3*PROF_TILE_BITS +: PROF_TILE_BITS]),
     .prof_load    (prof_load[7]),
-    .ctl_bypass   (lane_bypass[7]),
+    .ctl_bypass   (tile_bypass[7]),
     .dac_valid    (dac_valid[7]),
     .dac_code     (dac_code[7*CODE_WORD_BITS +: CODE_WORD_BITS]),
     .scan_en      (scan_en),
diff -ruN a/tb/cem_tb.sv b/tb/cem_tb.sv
--- a/tb/cem_tb.sv	2026-12-24 14:44:35.773028947 +0000
+++ b/tb/cem_tb.sv	2026-12-24 15:35:05.929902947 +0000
@@ -19,6 +19,7 @@
   localparam int SLOTS = 64;
   localparam int SLOT_MASK = SLOTS - 1;
   localparam int CHAIN_STEP = 12;
+  localparam int LATENT_LAST = 32'h7fff_ffff;
 
   // register map
   localparam logic [8:0] ADDR_LANE_CTRL = 9'h000;
@@ -120,6 +121,7 @@
   cem_lane_model lane_model[LANES];
   lane_config_t lane_config[LANES];
   lane_config_t lane_target[LANES];
+  lane_config_t mapping_config;
 
   // pending configuration changes, tracked from the outputs
   bit change_active[LANES];
@@ -133,6 +135,10 @@
   string change_name[LANES];
   bit change_optional[LANES];
   int change_trial[LANES];
+  bit change_latent[LANES];
+  bit change_shown[LANES];
+  int switch_word[LANES];
+  bit last_mapped[LANES];
   bit maybe_change;
   int trial_active;
   int change_count;
@@ -242,6 +248,8 @@
   function automatic string config_name(lane_config_t config_value);
     if (config_value.bypass)
       return "bypass";
+    if (!config_value.loaded)
+      return "mapping before the first load";
     return $sformatf("filter D=%0d SH=%0d F=%0d/%0d", config_value.profile.delay,
                      config_value.profile.shift, config_value.profile.fext_lo,
                      config_value.profile.fext_hi);
@@ -349,6 +357,14 @@
   // settle a change once its window has passed
   function automatic void close_change(int lane);
     int delay;
+    // A change whose old and new codes agree over its whole window shows nothing, so it fails
+    // rather than count as seen.
+    if (!change_failed[lane] && !change_shown[lane]) begin
+      change_failed[lane] = 1'b1;
+      fail($sformatf("lane %0d: %s is not observable, the old (%s) and new (%s) codes agree over its whole window from the word of edge %0d",
+                     lane, change_name[lane], config_name(lane_config[lane]),
+                     config_name(change_config[lane]), change_first[lane]));
+    end
     if (change_optional[lane] && !change_failed[lane] && change_low[lane] > change_high[lane]) begin
       $display("[%0t] lane %0d: %s did not take effect", $realtime, lane, change_name[lane]);
       lane_target[lane] = lane_config[lane];
@@ -366,10 +382,11 @@
         delay = change_low[lane] - change_update[lane];
         if (delay > change_delay_max)
           change_delay_max = delay;
-        if (change_low[lane] == change_high[lane])
+        if (change_low[lane] == change_high[lane]) begin
+          switch_word[lane] = change_low[lane];
           $display("[%0t] lane %0d: %s took effect on the word captured at edge %0d, %0d edges after the update",
                    $realtime, lane, change_name[lane], change_low[lane], delay);
-        else
+        end else
           $display("[%0t] lane %0d: %s took effect between words %0d and %0d (outputs alike)",
                    $realtime, lane, change_name[lane], change_low[lane], change_high[lane]);
       end
@@ -387,6 +404,8 @@
     bit match_new;
     match_old = (got === old_codes);
     match_new = (got === new_codes);
+    if (old_codes !== new_codes)
+      change_shown[lane] = 1'b1;
     if (change_failed[lane])
       return;
     if (!match_old && !match_new) begin
@@ -409,6 +428,21 @@
     end
   endfunction
 
+  // A lane that leaves mapping gives no flat word before its first filtered word: a valid word of
+  // zero codes right after a valid mapped word is allowed only where the model filters to zero.
+  function automatic void check_flat(int lane, int edge_index, logic [CODE_WORD_BITS-1:0] got,
+                                     bit filter_zero, logic [CODE_WORD_BITS-1:0] mapped_codes);
+    bit flat;
+    flat = dac_valid[lane] === 1'b1 && got === '0;
+    no_flat_word: assert (!(flat && last_mapped[lane]) || filter_zero)
+    else begin
+      error_count++;
+      $error("lane %0d cycle %0d (word captured at edge %0d): a valid word of zero codes follows a valid mapped word before the first filtered word",
+             lane, edge_index, edge_index - latency);
+    end
+    last_mapped[lane] = dac_valid[lane] === 1'b1 && got === mapped_codes;
+  endfunction
+
   // check every lane of one output edge
   function automatic void check_run(int edge_index);
     int word_edge;
@@ -418,6 +452,9 @@
     logic [CODE_WORD_BITS-1:0] got;
     logic [CODE_WORD_BITS-1:0] expected;
     logic [CODE_WORD_BITS-1:0] new_codes;
+    logic [CODE_WORD_BITS-1:0] mapped_codes;
+    bit in_change;
+    bit filter_zero;
     word_edge = edge_index - latency;
     slot = word_edge & SLOT_MASK;
     for (int lane = 0; lane < LANES; lane++)
@@ -436,8 +473,18 @@
         measure_words[lane]++;
       end
       expected = lane_codes(lane_config[lane], lane_model[lane], lo, hi);
-      if (change_active[lane] && word_edge >= change_first[lane]) begin
+      in_change = change_active[lane] && word_edge >= change_first[lane];
+      if (in_change)
         new_codes = lane_codes(change_config[lane], lane_model[lane], lo, hi);
+      filter_zero = !lane_maps(lane_config[lane]) && expected === '0;
+      if (in_change)
+        filter_zero |= !lane_maps(change_config[lane]) && new_codes === '0;
+      if (lane_maps(lane_config[lane]))
+        mapped_codes = expected;
+      else
+        mapped_codes = lane_codes(mapping_config, lane_model[lane], lo, hi);
+      check_flat(lane, edge_index, got, filter_zero, mapped_codes);
+      if (in_change) begin
         check_change(lane, edge_index, word_edge, got, expected, new_codes);
         if (word_edge >= change_last[lane])
           close_change(lane);
@@ -448,7 +495,7 @@
           error_count++;
         mismatch_reports++;
       end
-      if (coverage_on && !lane_config[lane].bypass && !change_active[lane])
+      if (coverage_on && !lane_maps(lane_config[lane]) && !change_active[lane])
         cover_lane(lane);
     end
     words_checked += longint'(LANES);
@@ -573,6 +620,19 @@
 
   // lane configuration changes
 
+  // window in which the outputs must show a change
+  function automatic void open_window(int lane, int update_edge);
+    change_update[lane] = update_edge;
+    change_first[lane] = update_edge - 1;
+    change_last[lane] = update_edge + bound_edges;
+    if (change_latent[lane])
+      change_last[lane] = LATENT_LAST;
+    change_low[lane] = change_first[lane];
+    change_high[lane] = change_last[lane];
+    change_failed[lane] = 1'b0;
+    change_shown[lane] = 1'b0;
+  endfunction
+
   function automatic void start_change(int lane, lane_config_t new_config, int update_edge,
                                        string name);
     if (same_config(new_config, lane_target[lane]))
@@ -584,20 +644,36 @@
       lane_config[lane] = new_config;
       return;
     end
+
+    // Take a change that leaves every code as it was at once. A reset trial or an uncertain
+    // outcome needs to see its write, so that change stays open until a load shows it.
+    change_latent[lane] = same_codes(new_config, lane_config[lane]);
+    if (change_latent[lane] && trial_active < 0 && !maybe_change) begin
+      lane_config[lane] = new_config;
+      return;
+    end
     change_active[lane] = 1'b1;
     change_config[lane] = new_config;
-    change_update[lane] = update_edge;
-    change_first[lane] = update_edge - 1;
-    change_last[lane] = update_edge + bound_edges;
-    change_low[lane] = change_first[lane];
-    change_high[lane] = change_last[lane];
-    change_failed[lane] = 1'b0;
     change_name[lane] = name;
     change_optional[lane] = maybe_change;
     change_trial[lane] = trial_active;
+    open_window(lane, update_edge);
     change_count++;
   endfunction
 
+  // A profile load shows a pending mode write that the codes could not show before it. Both the
+  // old and the new state take the profile, and the outputs decide from the load on.
+  function automatic void show_latent(int lane, profile_t profile, int update_edge, int index);
+    lane_config[lane].profile = profile;
+    lane_config[lane].loaded = 1'b1;
+    change_config[lane].profile = profile;
+    change_config[lane].loaded = 1'b1;
+    lane_target[lane] = change_config[lane];
+    change_latent[lane] = same_codes(lane_config[lane], change_config[lane]);
+    change_name[lane] = $sformatf("%s, shown by the swap to profile %0d", change_name[lane], index);
+    open_window(lane, update_edge);
+  endfunction
+
   // note which trial changes showed on the outputs before a core reset cleared them
   function automatic void record_effects();
     for (int lane = 0; lane < LANES; lane++) begin
@@ -620,6 +696,8 @@
       lane_config[lane] = reset_config();
       lane_target[lane] = reset_config();
       change_active[lane] = 1'b0;
+      change_latent[lane] = 1'b0;
+      last_mapped[lane] = 1'b0;
       lane_bypass[lane] = 1'b1;
       lane_index[lane] = 0;
       lane_loaded[lane] = 1'b0;
@@ -679,9 +757,13 @@
                          data[12:8]));
         new_config = lane_target[lane];
         new_config.profile = decode_profile(profile_memory[memory][{lane[0], data[12:8]}]);
+        new_config.loaded = 1'b1;
         lane_index[lane] = int'(data[12:8]);
         lane_loaded[lane] = 1'b1;
-        start_change(lane, new_config, update_edge, $sformatf("swap to profile %0d", data[12:8]));
+        if (change_active[lane] && change_latent[lane])
+          show_latent(lane, new_config.profile, update_edge, int'(data[12:8]));
+        else
+          start_change(lane, new_config, update_edge, $sformatf("swap to profile %0d", data[12:8]));
       end
     end else if (addr[8]) begin
       memory = int'(addr[7:6]);
@@ -1075,6 +1157,19 @@
     return 1'b1;
   endfunction
 
+  function automatic bit taps_zero(profile_t profile);
+    if (profile.refl0 != 0 || profile.refl1 != 0 || profile.next0_lo != 0 || profile.next1_lo != 0)
+      return 1'b0;
+    if (profile.fext0_lo != 0 || profile.fext1_lo != 0 || profile.next0_hi != 0)
+      return 1'b0;
+    if (profile.next1_hi != 0 || profile.fext0_hi != 0 || profile.fext1_hi != 0)
+      return 1'b0;
+    for (int tap = 0; tap < MAIN_TAPS; tap++)
+      if (profile.main_tap[tap] != 0)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
   // every coefficient and offset differs between two profiles
   function automatic bit all_fields_differ(profile_t first, profile_t second);
     if (first.delay == second.delay || first.shift == second.shift)
@@ -1108,6 +1203,21 @@
     end
   endtask
 
+  // Load a profile of zero taps into lanes in bypass. DATA must hold zeros, as an unmapped read
+  // leaves it, so that writes of the 12 control bits alone store zeros in every used bit.
+  task automatic load_zero_taps(logic [7:0] mask, int index, int least);
+    $display("[%0t] zero taps loaded into lanes %b as profile %0d", $realtime, mask, index);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (!mask[lane])
+        continue;
+      ring_load(1'b1, profile_address(lane, index), '0, '0, least);
+      ring_fire(OUTCOME_DONE);
+      expect_profile(lane, index, "free of nonzero taps",
+                     taps_zero(decode_profile(profile_memory[lane / 2][{lane[0], 5'(index)}])));
+    end
+    ring_swap(mask, index);
+  endtask
+
   // leave bypass on the masked lanes
   task automatic filter_lanes(logic [7:0] mask);
     for (int lane = 0; lane < LANES; lane++)
@@ -1287,6 +1397,11 @@
       if (good)
         break;
     end
+
+    // A lane filters only once it has been loaded, so lanes 1 and 5 take zero taps first. The
+    // chain's first write shifts all of R, so the shift counts after it stay as they were.
+    ring_read_low(9'h0ff, CHAIN_STEP);
+    load_zero_taps(8'h22, 0, CHAIN_STEP);
     chain_write(lanes, indexes, word);
     for (int step = 0; step < 4; step++)
       expect_profile(lanes[step], 9, "different in every field from profile 3",
@@ -1448,8 +1563,11 @@
                  taps0[step], nexts_lo[step], nexts_hi[step]));
       mask[lanes[step]] = 1'b1;
     end
+
+    // The lanes leave bypass before their first load, so they change from mapping to filtering
+    // on the load itself.
+    clear_bypass(mask);
     ring_swap(mask, 9);
-    filter_lanes(mask);
     settle();
     run_edges(80);
     coverage_on = 1'b1;
@@ -1483,8 +1601,16 @@
     ring_read_low(ADDR_LANE_CTRL + 9'd7, 17);
     ring_read_low(ADDR_SWAP, 17);
     ring_read_low(9'h008, 17);
+
+    // Lane 3 leaves bypass before its first load, and so maps symbols until it takes zero taps.
+    ring_load(1'b1, ADDR_LANE_CTRL + 9'd3, '0, 256'd1, 17);
+    ring_fire(OUTCOME_DONE);
     ring_read_low(9'h0a5, 17);
 
+    // The unmapped read leaves DATA at zero for the zero taps of lanes 3, 4 and 5. The whole word
+    // written next shifts all of R, so the shift counts after it stay as they were.
+    load_zero_taps(8'h38, 0, 17);
+
     // Lane 4 takes the word shifted by 12, so the two profiles differ in shift. The SWAP fields
     // at bit 24 serve a later swap of lane 4 alone, shifted in behind a read of its profile.
     $display("[%0t] whole profile word written and read back", $realtime);
@@ -1563,6 +1689,113 @@
     run_edges(100);
   endtask
 
+  // first loads
+
+  // edges from the first lane's E2 to the second's when one SWAP names both lanes of a memory
+  localparam int PAIR_LOAD_GAP = 4;
+
+  // clear the bypass bit of lanes that no profile has been loaded into since the core reset
+  task automatic clear_bypass(logic [7:0] mask);
+    $display("[%0t] bypass cleared on lanes %b, not loaded since the core reset", $realtime, mask);
+    for (int lane = 0; lane < LANES; lane++)
+      if (mask[lane])
+        ring_bypass(lane, 1'b0);
+  endtask
+
+  // Swap at full load, so that every word around the switch is valid.
+  task automatic full_load_swap(logic [7:0] mask, int index);
+    $display("[%0t] first loads: swap of lanes %b to profile %0d", $realtime, mask, index);
+    set_valid_percent(100);
+    for (int lane = 0; lane < LANES; lane++)
+      if (mask[lane])
+        switch_word[lane] = -1;
+    ring_swap(mask, index);
+    settle();
+    set_valid_percent(90);
+  endtask
+
+  // first changed word of a lane against that of a reference lane
+  function automatic void expect_switch(int lane, int reference, int gap);
+    if (switch_word[lane] < 0 || switch_word[reference] < 0 ||
+        switch_word[lane] != switch_word[reference] + gap)
+      fail($sformatf("first_load: lane %0d changed on the word of edge %0d, expected %0d words after lane %0d (edge %0d)",
+                     lane, switch_word[lane], gap, reference, switch_word[reference]));
+    else
+      $display("[%0t] lane %0d changed %0d words after lane %0d, on the word of edge %0d", $realtime,
+               lane, gap, reference, switch_word[lane]);
+  endfunction
+
+  // A lane whose bypass bit is cleared before its first load since the core reset keeps mapping
+  // until that load. Every lane is cleared so once. A lane that leaves mapping must change on the
+  // same word as a filtering lane of another memory that takes the same SWAP's profile, and the
+  // second lane of a memory PAIR_LOAD_GAP words after the first.
+  task automatic test_first_load();
+    int lanes[] = '{0, 0, 2, 3, 6, 7, 1, 4, 5};
+    int indexes[] = '{5, 6, 6, 6, 6, 6, 5, 6, 6};
+    logic [DATA_BITS-1:0] word;
+    logic [DATA_BITS-1:0] data;
+    set_valid_percent(90);
+
+    // The chain word carries the fields of the first two SWAP commands, the second past the five
+    // lane control writes between them.
+    word = plant_swap(dense_word(), CHAIN_STEP * lanes.size(), 8'h01, 5);
+    word = plant_swap(word, 194, 8'hcd, 6);
+    chain_write(lanes, indexes, word);
+    expect_profile(0, 6, "different from profile 5",
+                   !same_profile(decode_profile(profile_memory[0][{1'b0, 5'd5}]),
+                                 decode_profile(profile_memory[0][{1'b0, 5'd6}])));
+
+    $display("[%0t] lane 0 loaded in bypass, then filtering", $realtime);
+    ring_swap(8'h01, 5);
+    ring_bypass(0, 1'b0);
+    clear_bypass(8'hcc);
+    run_edges(50);
+    full_load_swap(8'hcd, 6);
+    expect_switch(2, 0, 0);
+    expect_switch(6, 0, 0);
+    expect_switch(3, 2, PAIR_LOAD_GAP);
+    expect_switch(7, 6, PAIR_LOAD_GAP);
+    run_edges(50);
+
+    // Lane 4 stays unloaded until after the ring reset below.
+    $display("[%0t] core reset in mid-traffic, then first loads again", $realtime);
+    core_reset_start();
+    wait (check_state == CHECK_RUN);
+    clear_bypass(8'h13);
+    ring_read_low(ADDR_LANE_CTRL + 9'd0, 17);
+    run_edges(50);
+
+    // A SWAP of all 268 bits shows lane 0's flags and plants the fields of the SWAP after the ring
+    // reset.
+    data = '0;
+    data[12:0] = {5'd5, 8'h03};
+    data = plant_swap(data, 42, 8'h31, 6);
+    set_valid_percent(100);
+    switch_word[0] = -1;
+    switch_word[1] = -1;
+    $display("[%0t] first loads: swap of lanes 00000011 to profile 5", $realtime);
+    ring_load(1'b1, ADDR_SWAP, data, '1, RING_BITS);
+    ring_fire(OUTCOME_DONE);
+    settle();
+    set_valid_percent(90);
+    expect_switch(1, 0, PAIR_LOAD_GAP);
+    run_edges(50);
+
+    // A ring reset leaves the core as it is: lane 4 still maps, and lanes 0 and 1 filter.
+    $display("[%0t] ring reset alone in mid-traffic, then first loads", $realtime);
+    after_ring_edge(ring_edge + 1);
+    ring_reset_pulse(HOLD_NONE);
+    clear_bypass(8'ha0);
+    full_load_swap(8'h31, 6);
+    expect_switch(4, 0, 0);
+    expect_switch(5, 4, PAIR_LOAD_GAP);
+
+    // LANE_CTRL reads the bypass bit as written, with the loaded flag beside it.
+    ring_read_low(ADDR_LANE_CTRL + 9'd7, 17);
+    ring_read_low(ADDR_LANE_CTRL + 9'd5, 17);
+    run_edges(50);
+  endtask
+
   // reset run
 
   // Every trial is a lane control write that changes the mode of its lane, so the outputs show
@@ -1571,6 +1804,13 @@
   localparam int TRIAL_LANE = 5;
   localparam int PENDING_LANE = 6;
 
+  // SWAP fields that load both trial lanes with profile 12 again after a core reset
+  localparam int RELOAD_INDEX = 12;
+  localparam int FIELD_BITS = 13;
+  localparam logic [FIELD_BITS-1:0] RELOAD_FIELDS = {5'(RELOAD_INDEX),
+                                                     8'((1 << TRIAL_LANE) | (1 << PENDING_LANE))};
+  localparam int RELOAD_SPACING = 2 * CHAIN_STEP + FIELD_BITS;
+
   function automatic int new_trial(string name, logic [3:0] allowed, effect_rule_t rule);
     int trial;
     trial = trial_count;
@@ -1653,11 +1893,43 @@
   endfunction
 
   // shift in a lane control write and leave the update to the trial
-  task automatic load_lane_write(int lane, bit bypass);
+  // A write that meets a core reset also carries a copy of the reload fields at the top of DATA.
+  // With its reload it shifts R by RELOAD_SPACING bits, so the copies move down in step and each
+  // reload finds one at the bottom of R after 12 shifts.
+  task automatic load_lane_write(int lane, bit bypass, bit plant);
     logic [DATA_BITS-1:0] data;
+    logic [DATA_BITS-1:0] care;
     data = '0;
     data[0] = bypass;
-    ring_load(1'b1, ADDR_LANE_CTRL + 9'(lane), data, 256'd1, 1);
+    care = 256'd1;
+    if (plant) begin
+      data[DATA_BITS-1 -: FIELD_BITS] = RELOAD_FIELDS;
+      care[DATA_BITS-1 -: FIELD_BITS] = '1;
+    end
+    ring_load(1'b1, ADDR_LANE_CTRL + 9'(lane), data, care, plant ? CHAIN_STEP + FIELD_BITS : 1);
+  endtask
+
+  // Fill DATA with copies of the reload fields for the first trials that meet a core reset.
+  // The SWAP loads the trial lanes with the profile they hold already.
+  task automatic prime_reloads();
+    logic [DATA_BITS-1:0] data;
+    data = '0;
+    for (int position = 0; position + FIELD_BITS <= DATA_BITS; position += RELOAD_SPACING)
+      data[position +: FIELD_BITS] = RELOAD_FIELDS;
+    ring_load(1'b1, ADDR_SWAP, data, '1, RING_BITS);
+    ring_fire(OUTCOME_DONE);
+  endtask
+
+  // A core reset clears the loaded flags, and a lane control write to a lane not loaded since then
+  // changes no code. Both trial lanes are therefore loaded again before the next trial, so that a
+  // write that the core ran, or ran when it should not, shows at the outputs.
+  task automatic reload_trial_lanes();
+    wait (!core_reset_busy);
+    $display("[%0t] trial lanes %0d and %0d loaded again with profile %0d", $realtime, TRIAL_LANE,
+             PENDING_LANE, RELOAD_INDEX);
+    ring_load(1'b1, ADDR_SWAP, DATA_BITS'(RELOAD_FIELDS), DATA_BITS'({FIELD_BITS{1'b1}}),
+              CHAIN_STEP);
+    ring_fire(OUTCOME_DONE);
   endtask
 
   // One reset placed 1 to 2 ns into a ring cycle of a transfer, counted from the update edge.
@@ -1685,7 +1957,7 @@
     end else begin
       what = "core and ring resets";
     end
-    load_lane_write(TRIAL_LANE, bypass);
+    load_lane_write(TRIAL_LANE, bypass, kind != RESET_RING);
     trial = new_trial($sformatf("%s from ring cycle %0d of a transfer", what, cycle), allowed,
                       rule);
     update_edge = ring_edge + 1;
@@ -1706,12 +1978,14 @@
       ring_free_edge = ring_edge + RING_DONE_CYCLES;
     end
     close_trial(trial);
+    if (kind != RESET_RING)
+      reload_trial_lanes();
   endtask
 
   // a command shifted in before a ring reset and updated in the first ring cycle after it
   task automatic pending_trial();
     int trial;
-    load_lane_write(PENDING_LANE, 1'b0);
+    load_lane_write(PENDING_LANE, 1'b0, 1'b0);
     trial = new_trial("update in the first ring cycle after a ring reset", ALLOW_DONE,
                       EFFECT_SEEN);
     after_ring_edge(ring_edge + 1);
@@ -1727,7 +2001,7 @@
 
     // sent before the ring sees the reset, so the request meets the core's first cycle out of it
     for (int count = 1; count <= 2; count++) begin
-      load_lane_write(TRIAL_LANE, 1'b0);
+      load_lane_write(TRIAL_LANE, 1'b0, 1'b1);
       trial = new_trial($sformatf("update at ring edge %0d after the core reset falls", count),
                         ALLOW_ABORTED, EFFECT_NONE);
       after_ring_edge(ring_edge + 1);
@@ -1737,9 +2011,10 @@
       wait (!core_reset_busy);
       ring_free_edge = ring_edge + RING_DONE_CYCLES;
       close_trial(trial);
+      reload_trial_lanes();
     end
 
-    load_lane_write(TRIAL_LANE, 1'b0);
+    load_lane_write(TRIAL_LANE, 1'b0, 1'b1);
     trial = new_trial("updates at ring edge 4 after the core reset falls and 1 after it rises",
                       ALLOW_REFUSED, EFFECT_NONE);
     after_ring_edge(ring_edge + 1);
@@ -1749,8 +2024,9 @@
     wait (!core_reset_busy);
     fire_at(ring_edge + 1, OUTCOME_REFUSED);
     close_trial(trial);
+    reload_trial_lanes();
 
-    load_lane_write(TRIAL_LANE, 1'b0);
+    load_lane_write(TRIAL_LANE, 1'b0, 1'b1);
     trial = new_trial("update at ring edge 3 after the core reset rises",
                       ALLOW_DONE | ALLOW_REFUSED, EFFECT_STATUS);
     after_ring_edge(ring_edge + 1);
@@ -1758,8 +2034,9 @@
     wait (!core_reset_busy);
     fire_at(ring_edge + 3, OUTCOME_MAYBE);
     close_trial(trial);
+    reload_trial_lanes();
 
-    load_lane_write(TRIAL_LANE, 1'b0);
+    load_lane_write(TRIAL_LANE, 1'b0, 1'b1);
     trial = new_trial("updates at ring edges 2 and 4 after the core reset rises", ALLOW_DONE,
                       EFFECT_SEEN);
     after_ring_edge(ring_edge + 1);
@@ -1769,21 +2046,22 @@
     fire_at(edge_number + 2, OUTCOME_REFUSED);
     fire_at(edge_number + 4, OUTCOME_DONE);
     close_trial(trial);
+    reload_trial_lanes();
   endtask
 
   // resets alone and together at their minimum lengths, in traffic, in every ring cycle of a
   // transfer and at the edges of the core reset
   task automatic test_resets();
-    int lanes[] = '{3, 4, 5};
-    int indexes[] = '{12, 12, 12};
+    int lanes[] = '{3, 4, 5, 6};
+    int indexes[] = '{12, 12, 12, 12};
     logic [DATA_BITS-1:0] word;
     logic [DATA_BITS-1:0] data;
     set_valid_percent(90);
     valid_percent[TRIAL_LANE] = 100;
     valid_percent[PENDING_LANE] = 100;
-    word = plant_swap(dense_word(), CHAIN_STEP * lanes.size(), 8'h38, 12);
+    word = plant_swap(dense_word(), CHAIN_STEP * lanes.size(), 8'h78, RELOAD_INDEX);
     chain_write(lanes, indexes, word);
-    ring_swap(8'h38, 12);
+    ring_swap(8'h78, RELOAD_INDEX);
     filter_lanes(8'h18);
     settle();
 
@@ -1795,6 +2073,7 @@
     // Descending cycles let the first core reset meet lanes filtering with profile 12, and the
     // bypass exits after it show that the reset cleared the coefficients.
     $display("[%0t] core reset alone, lane %0d leaving bypass", $realtime, TRIAL_LANE);
+    prime_reloads();
     for (int cycle = RING_DONE_CYCLES - 1; cycle >= 0; cycle--)
       sweep_trial(RESET_CORE, cycle, 1'b0, HOLD_NONE);
 
@@ -1815,6 +2094,10 @@
     ring_load(1'b1, ADDR_SWAP, data, '1, RING_BITS);
     ring_fire(OUTCOME_DONE);
     ring_bypass(3, 1'b0);
+
+    // Read back the state that the last trials and reloads left in both trial lanes.
+    ring_read_low(ADDR_LANE_CTRL + 9'(TRIAL_LANE), 17);
+    ring_read_low(ADDR_LANE_CTRL + 9'(PENDING_LANE), 17);
     settle();
     for (int trial = 0; trial < trial_count; trial++)
       judge_trial(trial);
@@ -1887,12 +2170,16 @@
       cover_low_half[shift] = 0;
       cover_low_below[shift] = 0;
     end
+    mapping_config = reset_config();
     for (int lane = 0; lane < LANES; lane++) begin
       lane_model[lane] = new();
       valid_percent[lane] = 100;
       fixed_level[lane] = -1;
       change_active[lane] = 1'b0;
+      change_latent[lane] = 1'b0;
       change_trial[lane] = -1;
+      switch_word[lane] = -1;
+      last_mapped[lane] = 1'b0;
     end
     for (int memory = 0; memory < 4; memory++)
       for (int row = 0; row < 64; row++)
@@ -1909,6 +2196,7 @@
       "saturation": test_saturation();
       "ring": test_ring();
       "resets": test_resets();
+      "first_load": test_first_load();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_bench();
