--- a/tb/ufr_tb.sv
+++ b/tb/ufr_tb.sv
@@ -31,6 +31,13 @@
   localparam real CORE_READY_LOW_NS = 12.0;      // core reset handshake must have dropped s_axis_tready by then
   localparam real CORE_ERROR_LOW_NS = 20.0;      // err_protocol cleared by then
 
+  // RESULT TIMING
+  // Edges of core_clk after the fab_clk edge that takes the last row of a one-block round on lane 0, up to
+  // the edge that samples its first word, with the lanes idle. The window is release 1.0's, measured over
+  // 1,200 such rounds at random phases of the two clocks.
+  localparam int FIRST_WORD_MIN = 151;
+  localparam int FIRST_WORD_MAX = 154;
+
   // PINS
   logic core_clk = 1'b0;
   logic fab_clk = 1'b0;
@@ -328,6 +335,13 @@
     model_state = STATE_ROUND;
   endtask
 
+  // Word k of a round carries point j = k with its three bits reversed, and the mapping is its own inverse.
+  function automatic int bit_reversed(int value);
+    return {value[0], value[1], value[2]};
+  endfunction
+
+  longint last_row_ps [int];                      // time of each round's last row
+
   task automatic model_complete_round();
     if (case_results.size() != 0) begin
       for (int j = 0; j < 8; j++) begin
@@ -338,9 +352,12 @@
       end
       void'(case_results.pop_front());
     end
-    for (int j = 0; j < 8; j++) begin
-      expected_words.push_back({round_number[15:0], j[2:0], j == 7, round_sum[j][31:0]});
+    for (int word = 0; word < 8; word++) begin
+      int j;
+      j = bit_reversed(word);
+      expected_words.push_back({round_number[15:0], j[2:0], word == 7, round_sum[j][31:0]});
     end
+    last_row_ps[round_number] = now_ps();
     rounds_completed++;
     model_state = STATE_DONE;
   endtask
@@ -584,6 +601,92 @@
   logic [31:0] previous_data;
   logic previous_last;
 
+  // word timing
+  bit first_known = 1'b0;                         // the round's first word found the output register empty
+  bit word_shown = 1'b0;                          // the next expected word is on the port
+  bit word_late = 1'b0;
+  longint first_cycle;
+  longint shown_cycle;
+  longint previous_transfer = 0;
+  int timed_rounds = 0;
+  bit window_rounds [int];                        // rounds whose first word is held to the window
+  int window_count = 0;
+  int window_least = 0;
+  int window_most = 0;
+
+  // stall plans
+  int stall_plans [$];                            // eight a round, cycles of res_ready low from each word's first
+  int plan [8];
+  int plan_round = -1;
+  bit log_transfers = 1'b0;
+  longint transfer_cycles [$];
+
+  function automatic int word_offset(int word);
+    return word == 0 ? 0 : word + 3;
+  endfunction
+
+  // A word is due at its table row or in the cycle after the word before it leaves, whichever is later.
+  function automatic longint word_due(int word);
+    longint due;
+    due = first_cycle + word_offset(word);
+    if (previous_transfer + 1 > due) due = previous_transfer + 1;
+    return due;
+  endfunction
+
+  function automatic int core_edges_after(longint from_ps, longint to_ps);
+    return int'((to_ps - core_low_ps) / core_period_ps - (from_ps - core_low_ps) / core_period_ps);
+  endfunction
+
+  // The first word of a round sets F when the output register was empty in the cycle before. Otherwise F is
+  // hidden behind the previous round's last word, and the due cycles are only upper bounds.
+  task automatic check_word_timing();
+    logic [51:0] next;
+    int word;
+    int round;
+    int edges;
+    longint cycle;
+    longint due;
+    if (expected_words.size() == 0) return;
+    cycle = longint'(core_cycle);
+    next = expected_words[0];
+    word = bit_reversed(next[35:33]);
+    round = next[51:36];
+    if (word == 0) begin
+      if (res_valid && !word_shown) begin
+        word_shown = 1'b1;
+        word_late = 1'b0;
+        shown_cycle = cycle;
+        first_cycle = cycle;
+        first_known = !previous_valid;
+        if (first_known) timed_rounds++;
+        if (first_known && window_rounds.exists(round) && last_row_ps.exists(round)) begin
+          edges = core_edges_after(last_row_ps[round], now_ps());
+          if (window_count == 0 || edges < window_least) window_least = edges;
+          if (window_count == 0 || edges > window_most) window_most = edges;
+          window_count++;
+          if (edges < FIRST_WORD_MIN || edges > FIRST_WORD_MAX) begin
+            fail($sformatf("round %0d: first word %0d core_clk edges after the last row, expected %0d to %0d",
+                           round, edges, FIRST_WORD_MIN, FIRST_WORD_MAX));
+          end
+        end
+      end
+      return;
+    end
+    due = word_due(word);
+    if (res_valid && !word_shown) begin
+      word_shown = 1'b1;
+      shown_cycle = cycle;
+      if (first_known && cycle < due) begin
+        fail($sformatf("round %0d word %0d (point %0d): valid from F+%0d, expected F+%0d", round, word,
+                       next[35:33], cycle - first_cycle, due - first_cycle));
+      end
+    end else if (!res_valid && cycle >= due && !word_late) begin
+      word_late = 1'b1;
+      fail($sformatf("round %0d word %0d (point %0d): not valid at F+%0d", round, word, next[35:33],
+                     cycle - first_cycle));
+    end
+  endtask
+
   task automatic take_word(logic [31:0] data, logic last);
     logic [51:0] expected;
     if (expected_words.size() == 0) begin
@@ -593,11 +696,33 @@
     expected = expected_words.pop_front();
     words_received++;
     if (data !== expected[31:0] || last !== expected[32]) begin
-      fail($sformatf("round %0d word %0d: res_data %08h res_last %b, expected %08h res_last %b",
-                     expected[51:36], expected[35:33], data, last, expected[31:0], expected[32]));
+      fail($sformatf("round %0d word %0d (point %0d): res_data %08h res_last %b, expected %08h res_last %b",
+                     expected[51:36], bit_reversed(expected[35:33]), expected[35:33], data, last, expected[31:0],
+                     expected[32]));
     end
   endtask
 
+  // A plan is taken up by the next round whose words are expected, before its first word appears.
+  function automatic bit sink_ready();
+    int word;
+    longint cycles;
+    longint next_cycle;
+    longint due;
+    if (ready_hold) return 1'b0;
+    if (expected_words.size() != 0 && plan_round >= 0 && expected_words[0][51:36] == 16'(plan_round)) begin
+      word = bit_reversed(expected_words[0][35:33]);
+      cycles = plan[word];
+      next_cycle = longint'(core_cycle) + 1;
+      if (word_shown) return next_cycle - shown_cycle >= cycles;
+      if (word == 0 || !first_known) return cycles <= 0;
+      due = word_due(word);
+      if (next_cycle < due) return cycles >= 0;
+      return next_cycle - due >= cycles;
+    end
+    if (ready_percent >= 100) return 1'b1;
+    return (sink_random() % 100) < ready_percent;
+  endfunction
+
   always @(posedge core_clk) begin
     if (checks_on) begin
       if (stall_check_on && previous_valid && !previous_ready) begin
@@ -613,15 +738,25 @@
           fail("err_protocol high late in a core reset");
         end
       end
-      if (res_valid && res_ready) take_word(res_data, res_last);
+      if (!core_reset_active) check_word_timing();
+      if (res_valid && res_ready) begin
+        take_word(res_data, res_last);
+        previous_transfer = longint'(core_cycle);
+        word_shown = 1'b0;
+        word_late = 1'b0;
+        if (log_transfers) transfer_cycles.push_back(core_cycle);
+      end
     end
     previous_valid = res_valid;
     previous_ready = res_ready;
     previous_data = res_data;
     previous_last = res_last;
-    if (ready_hold) res_ready <= #(DRIVE_NS) 1'b0;
-    else if (ready_percent >= 100) res_ready <= #(DRIVE_NS) 1'b1;
-    else res_ready <= #(DRIVE_NS) (sink_random() % 100) < ready_percent;
+    if (stall_plans.size() != 0 && expected_words.size() != 0 && expected_words[0][35:33] == 3'd0
+        && expected_words[0][51:36] != 16'(plan_round)) begin
+      foreach (plan[k]) plan[k] = stall_plans.pop_front();
+      plan_round = expected_words[0][51:36];
+    end
+    res_ready <= #(DRIVE_NS) sink_ready();
   end
 
   // COMMON STEPS
@@ -702,7 +837,10 @@
     target_ps = now_ps() + offset_ps;
     while (on_rising_edge(target_ps)) target_ps++;
     #((target_ps - now_ps()) / 1000.0);
+    hold_reset(core, fab, recover);
+  endtask
 
+  task automatic hold_reset(bit core, bit fab, bit recover);
     // assert
     reset_fall_time = $realtime;
     await_ready = 1'b0;
@@ -739,6 +877,10 @@
       expected_words.delete();
       previous_valid = 1'b0;
       stall_check_on = 1'b1;
+      word_shown = 1'b0;
+      first_known = 1'b0;
+      stall_plans.delete();
+      plan_round = -1;
     end
     fab_edges_since_rise = 0;
     ready_limit = READY_LIMIT + 1;
@@ -1152,6 +1294,10 @@
     push_round(40, LAST_LANE, field_value());
     push_round(9, ALL_LANES & ~LAST_LANE, field_value());
     settle();
+
+    // the same on a north lane, whose station must hold each weight until the block's first row is in
+    push_round(40, 32'h02, field_value());
+    settle();
   endtask
 
   // MODEL CASES
@@ -1249,6 +1395,138 @@
     end
   endtask
 
+  // RESULT ORDER
+  task automatic push_plan(int word, int cycles);
+    for (int k = 0; k < 8; k++) stall_plans.push_back(k == word ? cycles : 0);
+  endtask
+
+  task automatic push_stalls(int stalls [8]);
+    foreach (stalls[k]) stall_plans.push_back(stalls[k]);
+  endtask
+
+  // Returns in the second half of the first cycle in which the word is on the port.
+  task automatic wait_word(int round, int word, int limit = 5000);
+    for (int waited = 0; waited < limit; waited++) begin
+      @(negedge core_clk);
+      if (res_valid && expected_words.size() != 0 && expected_words[0][51:36] == 16'(round)
+          && bit_reversed(expected_words[0][35:33]) == word) begin
+        return;
+      end
+    end
+    fail($sformatf("time-out waiting for word %0d of round %0d", word, round));
+  endtask
+
+  task automatic wait_last_row(int round, int limit = 5000);
+    for (int waited = 0; waited < limit && !last_row_ps.exists(round); waited++) @(posedge core_clk);
+    if (!last_row_ps.exists(round)) fail($sformatf("time-out waiting for the last row of round %0d", round));
+  endtask
+
+  task automatic reset_off_edge();
+    #0.011;
+    while (on_rising_edge(now_ps())) #0.001;
+  endtask
+
+  task automatic run_order();
+    int round;
+    int stalls [8];
+    int lengths [3] = '{1, 2, 5};
+
+    // first word after the last row, one block on lane 0 at many phases of the two clocks
+    for (int trial = 0; trial < 12; trial++) begin
+      window_rounds[round_number + 1] = 1'b1;
+      push_round(1, ALL_LANES, field_value());
+      settle();
+      wait_core(stimulus_range(0, 11));
+    end
+    $display("first word %0d to %0d core_clk edges after the last row in %0d rounds", window_least, window_most,
+             window_count);
+    if (window_count != 12) fail($sformatf("%0d of 12 rounds measured from the last row", window_count));
+
+    // res_ready low from the first cycle of one word
+    for (int word = 0; word < 8; word++) begin
+      foreach (lengths[i]) begin
+        push_plan(word, lengths[i]);
+        push_round(1, random_mask(), field_value());
+      end
+    end
+    settle();
+
+    // res_ready low at every word, then low while the register waits for word 1
+    stalls = '{1, 1, 1, 1, 1, 1, 1, 1};
+    push_stalls(stalls);
+    push_round(1, random_mask(), field_value());
+    stalls = '{3, 2, 3, 2, 3, 2, 3, 2};
+    push_stalls(stalls);
+    push_round(1, random_mask(), field_value());
+    stalls = '{2, -1, 0, 0, 0, 0, 0, 0};
+    push_stalls(stalls);
+    push_round(1, random_mask(), field_value());
+    for (int trial = 0; trial < 4; trial++) begin
+      foreach (stalls[k]) stalls[k] = stimulus_range(0, 4);
+      push_stalls(stalls);
+      push_round(1, random_mask(), field_value());
+    end
+    settle();
+
+    // The next round's rows follow at once. Holding word 7 lets that round drain behind it, so its words must
+    // leave in the cycles right after. Holding an earlier word keeps the buffer busy and the drain waits.
+    for (int word = 0; word < 8; word++) begin
+      round = round_number + 1;
+      push_plan(word, 3);
+      push_round(2, random_mask(), field_value());
+      push_round(1, ALL_LANES, field_value());
+      wait_word(round, word);
+      ready_hold = 1'b1;
+      wait_last_row(round + 1);
+      wait_core(FIRST_WORD_MAX + 40);
+      transfer_cycles.delete();
+      log_transfers = 1'b1;
+      ready_hold = 1'b0;
+      settle();
+      log_transfers = 1'b0;
+      if (transfer_cycles.size() != 16 - word) begin
+        fail($sformatf("%0d words after the hold at word %0d, expected %0d", transfer_cycles.size(), word,
+                       16 - word));
+      end else begin
+        for (int i = 1; i < (word == 7 ? 9 : 8 - word); i++) begin
+          if (transfer_cycles[i] != transfer_cycles[0] + i) begin
+            fail($sformatf("hold at word %0d: word %0d after it left %0d cycles later, expected %0d", word, i,
+                           transfer_cycles[i] - transfer_cycles[0], i));
+          end
+        end
+      end
+    end
+
+    // core reset while each word is on the port, first flowing and then held
+    for (int held = 0; held < 2; held++) begin
+      for (int word = 0; word < 8; word++) begin
+        round = round_number + 1;
+        push_plan(word, held ? 40 : 0);
+        push_round(1, random_mask(), field_value());
+        wait_word(round, word);
+        if (held) begin
+          pulse_reset(1'b1, 1'b0, 1'b1, stimulus_range(0, 30 * core_period_ps), 1'b1);
+        end else begin
+          reset_off_edge();
+          hold_reset(1'b1, 1'b0, 1'b1);
+        end
+        settle();
+      end
+    end
+
+    // a fabric reset alone keeps the words and their timing
+    for (int word = 0; word < 8; word++) begin
+      round = round_number + 1;
+      push_plan(word, 20);
+      push_round(1, random_mask(), field_value());
+      wait_word(round, word);
+      reset_off_edge();
+      hold_reset(1'b0, 1'b1, 1'b1);
+      settle();
+    end
+    $display("%0d rounds timed from their first word, %0d reset pulses", timed_rounds, reset_pulses);
+  endtask
+
   // MAIN
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
@@ -1262,6 +1540,7 @@
       "resets": watchdog_us = 60.0;
       "protocol": watchdog_us = 60.0;
       "mixed": watchdog_us = 60.0;
+      "order": watchdog_us = 60.0;
       default: watchdog_us = 30.0;
     endcase
 
@@ -1279,6 +1558,7 @@
       "edges": run_edges();
       "cases": run_cases();
       "mixed": run_mixed();
+      "order": run_order();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     settle();
--- a/tests/units/ufr_reduce_tb.sv
+++ b/tests/units/ufr_reduce_tb.sv
@@ -56,28 +56,102 @@
 
   // EXPECTED WORDS
   longint unsigned expected [$];
+  longint          first_cycles [$];              // F of each drained round
   longint unsigned drained [LANES][8];
   int unsigned     words = 0;
   int unsigned     stall_percent = 0;
+  int              stall_plan [8] = '{default: 0}; // cycles of res_ready low from each word's first
+  longint          cycle = 0;
+  int unsigned     stalled = 0;                   // cycles with a word on the port and res_ready low
+
+  always @(posedge clk) cycle <= cycle + 1;
+
+  // WORD TIMING
+  // Word k is due at F plus its table row, or in the cycle after word k - 1 leaves, whichever is later. The
+  // first word of a round may also wait for the last word of the round before.
+  longint      previous_transfer = -100;
+  bit          shown = 1'b0;
+  longint      shown_cycle;
+  logic        previous_valid = 1'b0;
+  logic        previous_ready = 1'b0;
+  logic [31:0] previous_data;
+  logic        previous_last;
+
+  function automatic int word_offset(int word);
+    return word == 0 ? 0 : word + 3;
+  endfunction
 
   always @(posedge clk) begin
-    if (res_valid && res_ready) begin
-      if (expected.size() == 0) begin
-        fail($sformatf("unexpected word %h", res_data));
-      end else begin
-        longint unsigned value;
-        value = expected.pop_front();
-        if (res_data !== 32'(value)) fail($sformatf("word %0d: %h, expected %h", words, res_data, value));
-        if (res_last !== (words % 8 == 7)) fail($sformatf("word %0d: res_last %b", words, res_last));
+    if (rst_n) begin
+      if (previous_valid && !previous_ready) begin
+        if (!res_valid) fail($sformatf("word %0d: res_valid fell without a transfer", words));
+        else if (res_data !== previous_data || res_last !== previous_last) begin
+          fail($sformatf("word %0d changed while stalled", words));
+        end
+      end
+      if (first_cycles.size() != 0) begin
+        int     word;
+        longint due;
+        word = words % 8;
+        due = first_cycles[0] + word_offset(word);
+        if (previous_transfer + 1 > due) due = previous_transfer + 1;
+        if (res_valid && !shown) begin
+          shown = 1'b1;
+          shown_cycle = cycle;
+          if (cycle != due) begin
+            fail($sformatf("word %0d: valid from F+%0d, expected F+%0d", words, cycle - first_cycles[0],
+                           due - first_cycles[0]));
+          end
+        end else if (!res_valid && cycle == due) begin
+          fail($sformatf("word %0d: not valid at F+%0d", words, cycle - first_cycles[0]));
+        end
+      end
+      if (res_valid && !res_ready) stalled++;
+      if (res_valid && res_ready) begin
+        if (expected.size() == 0) begin
+          fail($sformatf("unexpected word %h", res_data));
+        end else begin
+          longint unsigned value;
+          value = expected.pop_front();
+          if (res_data !== 32'(value)) fail($sformatf("word %0d: %h, expected %h", words, res_data, value));
+          if (res_last !== (words % 8 == 7)) fail($sformatf("word %0d: res_last %b", words, res_last));
+        end
+        if (words % 8 == 7 && first_cycles.size() != 0) void'(first_cycles.pop_front());
+        previous_transfer = cycle;
+        shown = 1'b0;
+        words++;
       end
-      words++;
     end
+    previous_valid = res_valid;
+    previous_ready = res_ready;
+    previous_data = res_data;
+    previous_last = res_last;
   end
 
   always @(negedge clk) begin
-    res_ready = ($urandom % 100) >= stall_percent;
+    int shown_cycles;
+    shown_cycles = shown ? int'(cycle - shown_cycle) : 0;
+    if (res_valid && shown_cycles < stall_plan[words % 8]) res_ready = 1'b0;
+    else res_ready = ($urandom % 100) >= stall_percent;
   end
 
+  // A reset drops the round in the output and the bench starts again at a round boundary.
+  task automatic reset_pulse();
+    rst_n = 1'b0;
+    @(negedge clk);
+    rst_n = 1'b1;
+    expected.delete();
+    first_cycles.delete();
+    words = (words + 7) / 8 * 8;
+    shown = 1'b0;
+    previous_valid = 1'b0;
+    previous_transfer = -100;
+  endtask
+
+  task automatic wait_words();
+    while (expected.size() != 0) @(negedge clk);
+  endtask
+
   // DRAIN
   // Lanes of column c give their values one cycle after column c - 1, as the
   // spine stations stagger acc_drain.
@@ -88,7 +162,10 @@
     for (int lane = 0; lane < LANES; lane++) begin
       for (int j = 0; j < 8; j++) drained[lane][j] = random_value(kind == 5 ? $urandom % 5 : kind);
     end
-    for (int j = 0; j < 8; j++) begin
+    // words leave in bit-reversed point order
+    for (int k = 0; k < 8; k++) begin
+      int j;
+      j = {k[0], k[1], k[2]};
       total = 0;
       for (int lane = 0; lane < LANES; lane++) begin
         if (mask[lane]) total += drained[lane][j];
@@ -98,6 +175,7 @@
     while (!buffer_free) @(negedge clk);
     for (int step = 0; step < 8 + COLUMNS - 1; step++) begin
       @(negedge clk);
+      if (step == 0) first_cycles.push_back(cycle + COLUMNS + 5);
       for (int lane = 0; lane < LANES; lane++) begin
         int column;
         int j;
@@ -132,25 +210,65 @@
       drain(mask, 5);
     end
     stall_percent = 0;
-    while (expected.size() != 0) @(negedge clk);
+    wait_words();
     repeat (4) @(negedge clk);
     if (!buffer_free) fail("buffer not free after the last word");
 
+    // res_ready low from the first cycle of one word
+    for (int word = 0; word < 8; word++) begin
+      for (int length = 1; length <= 3; length++) begin
+        stall_plan = '{default: 0};
+        stall_plan[word] = length;
+        drain(LANES'($urandom), 5);
+        wait_words();
+      end
+    end
+
+    // res_ready low at every word
+    stall_plan = '{default: 1};
+    drain('1, 5);
+    wait_words();
+    stall_plan = '{3, 1, 4, 1, 5, 2, 6, 2};
+    drain('1, 5);
+    wait_words();
+
+    // The next round drains behind a held word. Behind word 7 its words follow at once, behind an earlier
+    // word its drain waits for the buffer.
+    for (int word = 0; word < 8; word++) begin
+      stall_plan = '{default: 0};
+      stall_plan[word] = 30;
+      drain(LANES'($urandom), 5);
+      drain(LANES'($urandom), 5);
+      wait_words();
+    end
+
+    // A reset while word k is held drops its round, and the next round is exact.
+    for (int word = 0; word < 8; word++) begin
+      stall_plan = '{default: 0};
+      stall_plan[word] = 8;
+      drain(LANES'($urandom), 5);
+      while (!(res_valid && words % 8 == word && shown && cycle - shown_cycle >= 3)) @(negedge clk);
+      reset_pulse();
+      repeat (2) @(negedge clk);
+      if (res_valid) fail($sformatf("res_valid after a reset at word %0d", word));
+      if (!buffer_free) fail($sformatf("buffer not free after a reset at word %0d", word));
+      stall_plan = '{default: 0};
+      drain(LANES'($urandom), 5);
+      wait_words();
+    end
+
     // A reset drops the words still held.
     drain(8'hFF, 5);
     repeat (COLUMNS + 4) @(negedge clk);
     stall_percent = 100;
     repeat (20) @(negedge clk);
-    rst_n = 1'b0;
-    @(negedge clk);
-    rst_n = 1'b1;
-    expected.delete();
-    repeat (3) @(negedge clk);
+    reset_pulse();
+    repeat (2) @(negedge clk);
     if (res_valid) fail("res_valid after reset");
     if (!buffer_free) fail("buffer not free after reset");
     stall_percent = 0;
 
-    $display("%0d result words", words);
+    $display("%0d result words, %0d stalled cycles", words, stalled);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
--- a/tests/fourstate/ufr_fourstate_tb.sv
+++ b/tests/fourstate/ufr_fourstate_tb.sv
@@ -131,14 +131,18 @@
   end
 
   // RESULTS
+  // Words leave in bit-reversed point order, so word k carries point point_of_word[k].
+  int point_of_word [8] = '{0, 4, 2, 6, 1, 5, 3, 7};
   int words = 0;
   int wrong_words = 0;
 
   always @(negedge core_clk) begin
     if (checking && res_valid === 1'b1 && res_ready === 1'b1) begin
-      if ($isunknown(res_data) || words >= 8 || res_data !== expected[words] || res_last !== (words == 7)) begin
+      if ($isunknown(res_data) || words >= 8 || res_data !== expected[point_of_word[words % 8]]
+          || res_last !== (words == 7)) begin
         wrong_words++;
-        $display("ERROR result word %0d is %h, last %b", words, res_data, res_last);
+        $display("ERROR result word %0d (point %0d) is %h, last %b", words, point_of_word[words % 8], res_data,
+                 res_last);
       end
       words++;
     end
