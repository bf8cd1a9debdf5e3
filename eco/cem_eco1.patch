diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -80,8 +80,9 @@
    code = sat8( (y + ((1 << sh) >> 1)) >>> sh )
 
 Here ``>>>`` is an arithmetic shift (toward minus infinity), sh is the profile's shift of 0 to 5,
-and sat8 saturates to [-128, 127]. The added half is (1 << sh) >> 1, so nothing is added at a shift
-of 0 and an exact half rounds up, toward plus infinity. At 10 taps y lies within -3,840 to 3,840, so
+and sat8 saturates to [-127, 127], so that the range is symmetric about zero and -128 never leaves
+the tile. The added half is (1 << sh) >> 1, so nothing is added at a shift of 0 and an exact half
+rounds up, toward plus infinity. At 10 taps y lies within -3,840 to 3,840, so
 only a shift of 4 or less can saturate.
 
 .. list-table::
@@ -107,7 +108,10 @@
      - 127
    * - -3,840
      - 4
-     - -128
+     - -127
+   * - -2,056
+     - 4
+     - -127
    * - -3,840
      - 5
      - -120
diff -ruN a/model/cem_model_pkg.sv b/model/cem_model_pkg.sv
--- a/model/cem_model_pkg.sv
+++ b/model/cem_model_pkg.sv
@@ -49,14 +49,14 @@
     return int'(signed'(field));
   endfunction
 
-  // round half up, arithmetic shift, saturate
+  // round half up, arithmetic shift, saturate to -127 to 127
   function automatic int round_code(int sum, int shift);
     int code;
     code = (sum + ((1 << shift) >> 1)) >>> shift;
     if (code > 127)
       code = 127;
-    if (code < -128)
-      code = -128;
+    if (code < -127)
+      code = -127;
     return code;
   endfunction
 
diff -ruN a/rtl/cem_tile_output.sv b/rtl/cem_tile_output.sv
--- a/rtl/cem_tile_output.sv
+++ b/rtl/cem_tile_output.sv
@@ -32,6 +32,7 @@
   logic                            port_clk;
   logic                            port_low_clk;
   logic [CODE_WORD_BITS-1:0]       selected;
+  logic [CODE_WORD_BITS-1:0]       folded;
   logic [SYMBOLS*HIGH_BITS-1:0]    selected_high;
   logic [SYMBOLS*LOW_BITS-1:0]     selected_low;
   logic [SYMBOLS*HIGH_BITS-1:0]    code_high_6;
@@ -44,10 +45,19 @@
   assign live = active | mapped;
   assign selected = ({CODE_WORD_BITS{active}} & filtered_codes) | ({CODE_WORD_BITS{mapped}} & bypass_codes);
 
+  // Saturate the low end at -127
+  // A filtered code of -128 leaves as -127. The fold sits at the code register's input, so the change from release 1.0
+  // stays within that register's fan-in. Bypass and zero codes never read 1000_0000.
+  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : fold
+    logic [CODE_BITS-1:0] code;
+    assign code = selected[symbol * CODE_BITS +: CODE_BITS];
+    assign folded[symbol * CODE_BITS +: CODE_BITS] = {code[CODE_BITS-1:1], code[0] | (code[CODE_BITS-1:1] == {1'b1, {(CODE_BITS - 2){1'b0}}})};
+  end
+
   // Split each code into its high and low bits
   for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : split
-    assign selected_high[symbol * HIGH_BITS +: HIGH_BITS] = selected[symbol * CODE_BITS + LOW_BITS +: HIGH_BITS];
-    assign selected_low[symbol * LOW_BITS +: LOW_BITS] = selected[symbol * CODE_BITS +: LOW_BITS];
+    assign selected_high[symbol * HIGH_BITS +: HIGH_BITS] = folded[symbol * CODE_BITS + LOW_BITS +: HIGH_BITS];
+    assign selected_low[symbol * LOW_BITS +: LOW_BITS] = folded[symbol * CODE_BITS +: LOW_BITS];
     assign dac_code[symbol * CODE_BITS + LOW_BITS +: HIGH_BITS] = dac_high[symbol * HIGH_BITS +: HIGH_BITS];
     assign dac_code[symbol * CODE_BITS +: LOW_BITS] = dac_low[symbol * LOW_BITS +: LOW_BITS];
   end
diff -ruN a/tb/cem_tb.sv b/tb/cem_tb.sv
--- a/tb/cem_tb.sv
+++ b/tb/cem_tb.sv
@@ -96,6 +96,7 @@
 
   // traffic control
   int valid_percent[LANES];
+  int fixed_level[LANES];
   int force_valid_until;
   int probe_edge;
   bit hold_invalid;
@@ -181,6 +182,12 @@
   int cover_half_neg[SHIFT_MAX + 1];
   int cover_sat_high;
   int cover_sat_low;
+  int cover_low_exact[SHIFT_MAX + 1];
+  int cover_low_half[SHIFT_MAX + 1];
+  int cover_low_below[SHIFT_MAX + 1];
+  int cover_high_exact;
+  int cover_high_above;
+  int lowest_reports;
 
   // clocks
 
@@ -279,6 +286,8 @@
     logic [WORD_BITS-1:0] data;
     for (int lane = 0; lane < LANES; lane++) begin
       data = random_word();
+      if (fixed_level[lane] >= 0)
+        data = {SYMBOLS{2'(fixed_level[lane])}};
       if (probe_edge >= 0)
         valid = (edge_index == probe_edge);
       else if (hold_invalid)
@@ -303,9 +312,11 @@
     profile_t profile;
     int sum;
     int half;
+    int rounded;
     lo = (lane > 0) ? lane_model[lane - 1] : null;
     hi = (lane < LANES - 1) ? lane_model[lane + 1] : null;
     profile = lane_config[lane].profile;
+    half = (1 << profile.shift) >> 1;
     for (int k = 0; k < SYMBOLS; k++) begin
       sum = lane_sum(profile, lane_model[lane], lo, hi, k);
       if (profile.shift > 0) begin
@@ -317,10 +328,21 @@
             cover_half_neg[profile.shift]++;
         end
       end
-      if (((sum + ((1 << profile.shift) >> 1)) >>> profile.shift) > 127)
+      rounded = (sum + ((1 << profile.shift) >> 1)) >>> profile.shift;
+      if (rounded > 127)
         cover_sat_high++;
-      if (((sum + ((1 << profile.shift) >> 1)) >>> profile.shift) < -128)
+      if (rounded < -127)
         cover_sat_low++;
+      if (rounded == 127)
+        cover_high_exact++;
+      if (rounded > 127)
+        cover_high_above++;
+      if (rounded == -128)
+        cover_low_exact[profile.shift]++;
+      if (rounded == -128 && profile.shift > 0 && (sum & ((1 << profile.shift) - 1)) == half)
+        cover_low_half[profile.shift]++;
+      if (rounded < -128)
+        cover_low_below[profile.shift]++;
     end
   endfunction
 
@@ -450,6 +472,25 @@
     end
   endfunction
 
+  // no code of -128 at any port
+  // Only filtered codes can read 1000_0000, and the symmetric saturation never gives one. Codes are
+  // judged only where the bench judges them, so the random start of a netlist run does not count.
+  function automatic void check_no_lowest(int edge_index);
+    logic [CODE_BITS-1:0] code;
+    for (int lane = 0; lane < LANES; lane++)
+      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
+        code = dac_code[CODE_WORD_BITS * lane + CODE_BITS * symbol +: CODE_BITS];
+        if (code === 8'h80) begin
+          if (lowest_reports < 10)
+            fail($sformatf("lane %0d symbol %0d cycle %0d: code -128 at the port, outside the code range",
+                           lane, symbol, edge_index));
+          else
+            error_count++;
+          lowest_reports++;
+        end
+      end
+  endfunction
+
   // check the outputs registered at one edge
   function automatic void check_edge(int edge_index);
     int first_word;
@@ -462,6 +503,8 @@
       reset_lanes();
       check_state = CHECK_RESET;
     end
+    if (!(check_state == CHECK_RESET && reset_pending))
+      check_no_lowest(edge_index);
 
     case (check_state)
       CHECK_RESET: begin
@@ -1345,6 +1388,90 @@
     valid_percent[QUIET_LANE] = 80;
   endtask
 
+  // profile of one filtering lane of the saturation run
+  // The own sum is spread over the ten main taps and both reflection taps, main tap 0 adds its own
+  // weight, and each neighbour adds its current symbol through a NEXT tap.
+  function automatic logic [DATA_BITS-1:0] saturation_profile(int shift, int own_sum, int tap0,
+                                                              int next_lo, int next_hi);
+    logic [DATA_BITS-1:0] word;
+    int share;
+    int rest;
+    int coef[12];
+    int positions[12];
+    word = '0;
+    word = plant(word, PROF_D, 6, 10);
+    word = plant(word, PROF_SH, 3, shift);
+    word = plant(word, PROF_A0_LO, COEF_BITS, next_lo);
+    word = plant(word, PROF_A0_HI, COEF_BITS, next_hi);
+    for (int tap = 0; tap < MAIN_TAPS; tap++)
+      positions[tap] = PROF_MAIN + COEF_BITS * tap;
+    positions[10] = PROF_R0;
+    positions[11] = PROF_R1;
+    share = own_sum / 12;
+    rest = own_sum - 12 * share;
+    for (int tap = 0; tap < 12; tap++) begin
+      coef[tap] = share;
+      if (tap < rest)
+        coef[tap]++;
+      if (tap < -rest)
+        coef[tap]--;
+    end
+    coef[0] += tap0;
+    for (int tap = 0; tap < 12; tap++)
+      word = plant(word, positions[tap], COEF_BITS, coef[tap]);
+    return word;
+  endfunction
+
+  // symmetric saturation at every shift that can saturate
+  // The even lanes hold every symbol at +3, so each has a constant own sum, which the random symbols
+  // of the odd lanes spread by -6 to 6 through two NEXT taps of weight 1 (lane 0, with one
+  // neighbour, by -3 to 3). Lanes 1 and 7 take random symbols through main tap 0 alone on top of
+  // the constant sum of their neighbours. Together they give exact halves that round to -128 at
+  // shifts 1 to 4, results of -128 and below at every shift from 0 to 4, and 127 and above.
+  task automatic test_saturation();
+    int lanes[] = '{0, 2, 4, 6, 7, 1};
+    int shifts[] = '{1, 4, 3, 2, 0, 0};
+    int own_sums[] = '{-86, -684, -342, -170, 0, 0};
+    int taps0[] = '{0, 0, 0, 0, 11, 1};
+    int nexts_lo[] = '{1, 1, 1, 1, -39, 21};
+    int nexts_hi[] = '{1, 1, 1, 1, 0, 21};
+    logic [7:0] mask;
+    set_valid_percent(100);
+    for (int lane = 0; lane < LANES; lane += 2)
+      fixed_level[lane] = 2;
+    mask = '0;
+    foreach (lanes[step]) begin
+      $display("[%0t] lane %0d: shift %0d, own taps %0d x %0d, main tap 0 %0d, NEXT %0d and %0d",
+               $realtime, lanes[step], shifts[step], own_sums[step], 3, taps0[step], nexts_lo[step],
+               nexts_hi[step]);
+      ring_write(profile_address(lanes[step], 9), saturation_profile(shifts[step], own_sums[step],
+                 taps0[step], nexts_lo[step], nexts_hi[step]));
+      mask[lanes[step]] = 1'b1;
+    end
+    ring_swap(mask, 9);
+    filter_lanes(mask);
+    settle();
+    run_edges(80);
+    coverage_on = 1'b1;
+    run_edges(200);
+    coverage_on = 1'b0;
+
+    // Report and judge the reach of the run.
+    for (int shift = 0; shift < SHIFT_MAX; shift++) begin
+      $display("[%0t] shift %0d: results of -128 %0d (exact halves %0d), below -128 %0d", $realtime,
+               shift, cover_low_exact[shift], cover_low_half[shift], cover_low_below[shift]);
+      if (cover_low_exact[shift] == 0 || cover_low_below[shift] == 0)
+        fail($sformatf("saturation: -128 and results below it not both reached at shift %0d", shift));
+      if (shift > 0 && cover_low_half[shift] == 0)
+        fail($sformatf("saturation: no exact half rounding to -128 at shift %0d", shift));
+    end
+    $display("[%0t] results of 127 %0d, above 127 %0d", $realtime, cover_high_exact, cover_high_above);
+    if (cover_high_exact == 0 || cover_high_above == 0)
+      fail("saturation: 127 and results above it not both reached");
+    for (int lane = 0; lane < LANES; lane++)
+      fixed_level[lane] = -1;
+  endtask
+
   // register access, read-back of whole words and ring corner cases
   task automatic test_ring();
     logic [DATA_BITS-1:0] word;
@@ -1750,13 +1877,20 @@
     sym_data = '0;
     cover_sat_high = 0;
     cover_sat_low = 0;
+    cover_high_exact = 0;
+    cover_high_above = 0;
+    lowest_reports = 0;
     for (int shift = 0; shift <= SHIFT_MAX; shift++) begin
       cover_half_pos[shift] = 0;
       cover_half_neg[shift] = 0;
+      cover_low_exact[shift] = 0;
+      cover_low_half[shift] = 0;
+      cover_low_below[shift] = 0;
     end
     for (int lane = 0; lane < LANES; lane++) begin
       lane_model[lane] = new();
       valid_percent[lane] = 100;
+      fixed_level[lane] = -1;
       change_active[lane] = 1'b0;
       change_trial[lane] = -1;
     end
@@ -1772,6 +1906,7 @@
       "partial": test_partial();
       "swaps": test_swaps();
       "edges": test_edges();
+      "saturation": test_saturation();
       "ring": test_ring();
       "resets": test_resets();
       default: fail($sformatf("unknown run %s", test_name));
