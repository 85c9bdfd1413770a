--- a/model/peq_model_pkg.sv
+++ b/model/peq_model_pkg.sv
@@ -154,6 +154,22 @@
       return clipped;
     endfunction
 
+    // Mark the samples of a feedback word within 6 dB of full scale
+    // These are the samples whose two top bits differ, from 1,024 up and from
+    // -1,025 down at 12 bits. A captured word with any bit set here sets
+    // STATUS.FB_HIGH.
+    static function logic [3:0] high_samples(logic [63:0] word, int fb_bits = FB_BITS_PEQ);
+      logic [3:0] high;
+      int limit;
+      limit = 1 << (fb_bits - 2);
+      for (int p = 0; p < 4; p++) begin
+        int sample;
+        sample = fb_sample(word, p, fb_bits);
+        high[p] = sample >= limit || sample < -limit;
+      end
+      return high;
+    endfunction
+
     // Capture words
     static function logic [63:0] capture_tx_word(logic [39:0] data, logic valid);
       return {23'b0, valid, valid ? data : 40'b0};
--- a/tb/peq_bench.sv
+++ b/tb/peq_bench.sv
@@ -82,7 +82,10 @@
   localparam int GAIN_MAX = FB_BITS - 10;
   localparam int GAIN_WIDTH = (FB_BITS > 12) ? 3 : 2;
   localparam int MEM_HIGH_FB_BITS = FB_WORD_BITS - 32;
-  localparam logic [23:0] ID_HIGH = (FB_BITS > 12) ? 24'h5045_14 : 24'h5045_02;
+  localparam logic [23:0] ID_HIGH = (FB_BITS > 12) ? 24'h5045_14 : 24'h5045_03;
+
+  // STATUS.FB_HIGH exists at 12 bits only, and peq14 reads the bit as 0
+  localparam bit HAS_FEEDBACK_HIGH = FB_BITS == 12;
 
   // The 14-bit ADC reads the same feedback four times larger, so the tests
   // scale it and raise GAIN and STEP by two to keep the loop gain of peq
@@ -110,6 +113,7 @@
   localparam int SEARCH_DONE = 9;
   localparam int UPDATE_DONE = 10;
   localparam int CLIPPED = 11;
+  localparam int FEEDBACK_HIGH = 12;
   localparam logic [31:0] BUSY_BITS = (32'h1 << CAPTURING) | (32'h1 << SWAP_PENDING) | (32'h1 << SEARCHING) |
                                       (32'h1 << UPDATING) | (32'h1 << LOAD_PENDING);
   localparam logic [31:0] DONE_BITS = (32'h1 << TRIG_DROPPED) | (32'h1 << SEARCH_DONE) | (32'h1 << UPDATE_DONE);
@@ -628,6 +632,111 @@
     pending_reads = kept;
   endfunction
 
+  // FB_HIGH
+
+  // A captured feedback word sampled at edge w sets FB_HIGH at edge w + 1. The
+  // ports do not show which words a capture takes, so a word counts as possibly
+  // captured while a capture may run, and as surely captured once the bench has
+  // found its capture in the read pair. A capture may run from the request of a
+  // trigger or of a CTRL write with CONT until two STATUS reads in a row show no
+  // capture, update or waiting load, with CONT known to be clear. The array
+  // holds the running total of possible sets up to each set edge.
+  localparam int WINDOWS = 16;
+  logic record_high [RECORD_SIZE];
+  longint feedback_possible_total = 0;
+  longint feedback_possible_upto [RECORD_SIZE];
+  longint feedback_newest = -1;
+  longint window_first [WINDOWS];
+  int window_count = 0;
+  bit capture_open = 0;
+  bit idle_seen = 0;
+  bit start_pending = 0;
+  bit continuous_pending = 0;
+  bit continuous_possible = 0;
+  longint start_end = 0;
+
+  // The last clear of FB_HIGH, with the same bounds as for CLIPPED
+  longint feedback_clear_low = 0;
+  longint feedback_clear_high = 0;
+
+  // What the last STATUS read had to show
+  bit feedback_must = 0;
+  bit feedback_may = 1;
+  longint feedback_reads = 0;
+  longint feedback_reads_one = 0;
+  longint feedback_reads_zero = 0;
+
+  function automatic void record_feedback(longint e);
+    record_high[slot(e)] = HAS_FEEDBACK_HIGH && |peq_model::high_samples(record_fb[slot(e)], FB_BITS);
+    if (rst_n && capture_open && record_high[slot(e)]) feedback_possible_total++;
+    feedback_possible_upto[slot(e + 1)] = feedback_possible_total;
+    feedback_newest = e + 1;
+  endfunction
+
+  // Running total up to a set edge, or -1 once the record has lost it
+  function automatic longint feedback_total(longint set_edge);
+    if (set_edge < 2) return 0;
+    if (set_edge > feedback_newest) return feedback_possible_upto[slot(feedback_newest)];
+    if (set_edge <= feedback_newest - RECORD_SIZE + 16) return -1;
+    return feedback_possible_upto[slot(set_edge)];
+  endfunction
+
+  // A set edge after one edge and up to another of a high word in a capture
+  // that the bench has found, or -1
+  function automatic longint sure_feedback_set(longint after, longint through);
+    for (int i = 0; i < window_count && i < WINDOWS; i++) begin
+      longint first;
+      first = window_first[i];
+      if (first + CAPTURE_WORDS <= after || first + 1 > through) continue;
+      if (first <= feedback_newest - RECORD_SIZE + 16) continue;
+      for (int k = 0; k < CAPTURE_WORDS; k++) begin
+        if (first + k + 1 > after && first + k + 1 <= through && record_high[slot(first + k)]) return first + k + 1;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic void note_window(longint first);
+    window_first[window_count % WINDOWS] = first;
+    window_count++;
+  endfunction
+
+  // A read that starts after a sure set must return 1, and one that ends at or
+  // before every possible set must return 0
+  function automatic void check_feedback_read(logic [31:0] value, longint start, longint finish, longint low,
+                                              longint high);
+    longint must_edge;
+    longint low_total;
+    must_edge = -1;
+    if (start > high) must_edge = sure_feedback_set(high, start);
+    feedback_must = must_edge >= 0;
+    feedback_may = 1;
+    low_total = feedback_total(low);
+    if (low_total >= 0) feedback_may = feedback_total(finish) > low_total || sure_feedback_set(low, finish) >= 0;
+    feedback_reads++;
+    if (feedback_must) feedback_reads_one++;
+    if (!feedback_may) feedback_reads_zero++;
+    if (feedback_must && value[FEEDBACK_HIGH] !== 1'b1) begin
+      peq_report::fail($sformatf("a STATUS read from edge %0d to %0d returned %h, but a captured high feedback word set FB_HIGH at edge %0d, after the clear that ended at edge %0d",
+                                 start, finish, value, must_edge, high));
+    end
+    if (!feedback_may && value[FEEDBACK_HIGH] !== 1'b0) begin
+      peq_report::fail($sformatf("a STATUS read from edge %0d to %0d returned %h, but no capture could take a high feedback word between the clear after edge %0d and the end of the read",
+                                 start, finish, value, low));
+    end
+  endfunction
+
+  // Two idle reads in a row, after every write that could start a capture,
+  // close the span in which a capture may run
+  function automatic void note_idle(logic [31:0] value, longint start);
+    bit idle;
+    bit settled;
+    idle = value[CAPTURING] === 1'b0 && value[UPDATING] === 1'b0 && value[LOAD_PENDING] === 1'b0;
+    settled = !start_pending && !continuous_possible && start > start_end;
+    if (idle && settled && idle_seen) capture_open = 0;
+    idle_seen = idle && settled;
+  endfunction
+
   // Monitor and driver
 
   always @(posedge clk) begin : monitor
@@ -642,6 +751,7 @@
     record_rp_valid[index] = rp_in_valid && rst_n && e >= accept_edge;
     record_clip(e);
     check_clip_reads(e);
+    record_feedback(e);
     if (reset_seen) begin
       check_filter(e);
       check_passthrough(e);
@@ -666,6 +776,14 @@
     clear_low = cycle;
     clear_high = cycle;
     reset_seen = 1;
+
+    // The reset clears FB_HIGH and ends every capture, and only a request still
+    // open may start another
+    feedback_clear_low = cycle + 1;
+    feedback_clear_high = cycle + 1;
+    capture_open = start_pending;
+    continuous_possible = continuous_pending;
+    idle_seen = 0;
   end
 
   always @(posedge rst_n) begin
@@ -711,6 +829,10 @@
 
   int background_amplitude = 512;
   int background_percent = 0;
+  bit quiet_feedback = 0;
+  int high_permille = 0;
+  real second_slot = 0.0;
+  logic [7:0] capture_count = '0;
   int clip_timing_checks = 0;
   int fb_top_seen = 0;
   longint clear_window_edges = 0;
@@ -928,15 +1050,22 @@
     // Queue a STATUS read for the CLIPPED check, or note a write that clears it.
     // A write that presetn cut may or may not have taken effect.
     static function void note_status(bit write, logic [31:0] data, logic [31:0] read_data, bit error,
-                                     longint low, longint high);
+                                     longint low, longint high, longint feedback_low, longint feedback_high);
       if (error || apb_timed_out || apb_unknown) return;
       if (write) begin
-        if (!data[CLIPPED]) return;
-        if (!last_aborted) clear_low = apb_start;
-        if (apb_end > clear_high) clear_high = apb_end;
+        if (data[CLIPPED]) begin
+          if (!last_aborted) clear_low = apb_start;
+          if (apb_end > clear_high) clear_high = apb_end;
+        end
+        if (data[FEEDBACK_HIGH]) begin
+          if (!last_aborted) feedback_clear_low = apb_start;
+          if (apb_end > feedback_clear_high) feedback_clear_high = apb_end;
+        end
         return;
       end
       if (last_aborted) return;
+      check_feedback_read(read_data, apb_start, apb_end, feedback_low, feedback_high);
+      note_idle(read_data, apb_start);
       if (pending_reads >= PENDING_READS) begin
         fail("too many STATUS reads wait for the CLIPPED check");
         return;
@@ -953,9 +1082,31 @@
                            output logic [31:0] read_data, output bit error);
       longint low;
       longint high;
+      longint feedback_low;
+      longint feedback_high;
+      bit starts;
+      bit continuous_before;
       wait (apb_request === 1'b0 && apb_response === 1'b0);
       low = clear_low;
       high = clear_high;
+      feedback_low = feedback_clear_low;
+      feedback_high = feedback_clear_high;
+      feedback_must = 0;
+      feedback_may = 1;
+
+      // Open the span of a capture before a write that can start one
+      starts = write && ((address == CMD && data[3:0] == 4'h1) || (address == CTRL && data[0]));
+      continuous_before = continuous_possible;
+      if (starts) begin
+        capture_open = 1;
+        idle_seen = 0;
+        start_pending = 1;
+      end
+      if (write && address == CTRL && data[0]) begin
+        continuous_pending = 1;
+        continuous_possible = 1;
+      end
+
       apb_request_write = write;
       apb_request_address = address;
       apb_request_data = data;
@@ -970,7 +1121,20 @@
       wait (apb_response === 1'b0);
       if (apb_timed_out) fail($sformatf("APB %s of %s hangs", transfer_kind(write), register_name(address)));
       if (apb_unknown) fail($sformatf("APB response to %s is unknown", register_name(address)));
-      if (address == STATUS) note_status(write, data, read_data, error, low, high);
+
+      // Close the request
+      if (starts) begin
+        start_pending = 0;
+        start_end = apb_end;
+      end
+
+      // A refused CTRL write leaves CONT, and an accepted one sets it as written
+      if (write && address == CTRL) begin
+        continuous_pending = 0;
+        if (!last_aborted && !apb_timed_out && !apb_unknown) continuous_possible = error ? continuous_before : data[0];
+      end
+
+      if (address == STATUS) note_status(write, data, read_data, error, low, high, feedback_low, feedback_high);
       if (address == ID && !write) check_identity(read_data, error);
     endtask
 
@@ -1002,9 +1166,12 @@
       else if (data !== '0) fail($sformatf("refused read of %s returned %h", register_name(address), data));
     endtask
 
+    // Where the bench can tell FB_HIGH, its value replaces bit 12 of an expected STATUS
     static task expect_register(logic [11:0] address, logic [31:0] want, string what);
       logic [31:0] data;
       read_register(address, data);
+      if (address == STATUS && feedback_must) want[FEEDBACK_HIGH] = 1'b1;
+      if (address == STATUS && !feedback_may) want[FEEDBACK_HIGH] = 1'b0;
       if (data !== want) fail($sformatf("%s: %s is %h, expected %h", what, register_name(address), data, want));
     endtask
 
@@ -1171,6 +1338,7 @@
                        fb_last, start + 255));
       end
       if (match_count > 1) $display("peq: %s: the first word matches %0d edges, the earliest is taken", what, match_count);
+      note_window(start);
     endtask
 
     // Resets
@@ -1631,6 +1799,7 @@
         if (fb_words[n] !== recorded_fb_word(start + n)) fail($sformatf("manual: FB word %0d is %h, the input of edge %0d was %h", n, fb_words[n], start + n, recorded_fb_word(start + n)));
       end
       if (fb_top_seen == 0) fail($sformatf("manual: MEM_HIGH never held a nonzero top byte of an FB word (bits %0d:%0d)", FB_WORD_BITS - 1, FB_WORD_BITS - 8));
+      note_window(start);
       $display("peq: manual: 256 words from edges %0d to %0d, trigger issued at edge %0d", start, start + 255, issued);
 
       // Search on the data read back
@@ -2740,8 +2909,12 @@
         for (int p = 0; p < 4; p++) samples[p] = test_range(-amplitude, amplitude - 1);
         plan_tx[i] = peq_model::pack_tx(samples);
         plan_valid[i] = test_range(0, 99) < percent;
-        for (int p = 0; p < 4; p++) samples[p] = test_range(FB_LOW, FB_HIGH);
-        plan_fb[i] = peq_model::pack_fb(samples, FB_BITS);
+        if (quiet_feedback) begin
+          plan_fb[i] = (test_range(0, 999) < high_permille) ? high_feedback_word() : quiet_feedback_word();
+        end else begin
+          for (int p = 0; p < 4; p++) samples[p] = test_range(FB_LOW, FB_HIGH);
+          plan_fb[i] = peq_model::pack_fb(samples, FB_BITS);
+        end
       end
       plan_start = cycle + 3;
       plan_length = PLAN_SIZE;
@@ -3098,6 +3271,415 @@
       if (clip_timing_checks < 6) fail("clip: the read timing was not checked in every slot");
     endtask
 
+    // Test: STATUS.FB_HIGH
+
+    // Feedback below the threshold, with many samples at 1,023 and -1,024
+    static function int quiet_feedback_sample();
+      case (test_range(0, 7))
+        0: return 1023;
+        1: return -1024;
+        default: return test_range(-1024, 1023);
+      endcase
+    endfunction
+
+    static function logic [63:0] quiet_feedback_word();
+      int samples [4];
+      for (int p = 0; p < 4; p++) samples[p] = quiet_feedback_sample();
+      return peq_model::pack_fb(samples, FB_BITS);
+    endfunction
+
+    // A quiet word with one lane at a given value
+    static function logic [63:0] lane_feedback_word(int lane, int value);
+      int samples [4];
+      for (int p = 0; p < 4; p++) samples[p] = quiet_feedback_sample();
+      samples[lane] = value;
+      return peq_model::pack_fb(samples, FB_BITS);
+    endfunction
+
+    // A quiet word with one random lane at or beyond the threshold
+    static function logic [63:0] high_feedback_word();
+      return lane_feedback_word(test_range(0, 3), test_range(0, 1) ? test_range(1024, 2047) : test_range(-2048, -1025));
+    endfunction
+
+    static function void place_feedback(longint word_edge, logic [63:0] word, string what);
+      if (word_edge < cycle + 2 || word_edge < plan_start || word_edge >= plan_start + plan_length) begin
+        fail($sformatf("%s: the feedback word for edge %0d cannot be placed at edge %0d", what, word_edge, cycle));
+        return;
+      end
+      plan_fb[word_edge - plan_start] = word;
+    endfunction
+
+    // FB_HIGH that the model gives for the capture of the recorded words from an edge
+    static function bit captured_feedback_high(longint first);
+      bit high;
+      high = 0;
+      for (int k = 0; k < CAPTURE_WORDS; k++) begin
+        if (peq_model::high_samples(recorded_fb_word(first + k), FB_BITS) != 0) high = 1;
+      end
+      return high;
+    endfunction
+
+    static task expect_feedback_high(bit want, string what);
+      logic [31:0] status;
+      read_status(status);
+      if (status[FEEDBACK_HIGH] !== want) fail($sformatf("%s: FB_HIGH is %b, expected %b (STATUS %h)", what, status[FEEDBACK_HIGH], want, status));
+    endtask
+
+    static task clear_feedback_high(string what);
+      write_register(STATUS, 32'h1 << FEEDBACK_HIGH);
+      expect_feedback_high(0, $sformatf("%s, after the clear", what));
+    endtask
+
+    // Captures from slots
+    // A transfer from a slot whose pclk edges all keep clear of clk edges has
+    // its edge r + 3 at a distance from the slot's edge that the bench works
+    // out in advance: the start edge is the next pclk edge, and edge r the
+    // first clk edge after it. A trigger writes its word 0 in the cycle after
+    // edge r + 2, so that word is the one sampled at edge r + 3, and the bench
+    // places words at known capture words before it triggers.
+
+    static function longint slot_edge(real when);
+      return longint'($floor((when - clk_start) / clk_period)) + 1;
+    endfunction
+
+    static function longint execute_end(real when);
+      return slot_edge(when + PCLK_PERIOD) + 4;
+    endfunction
+
+    // Wait for a trigger slot that a second slot follows while the capture
+    // runs, late enough for the trigger to complete first
+    static task aim_capture(output longint start, output longint first);
+      logic [31:0] status;
+      real when;
+      keep_plan(SLOT_PLAN + 400);
+      read_status(status);
+      capture_count = status[23:16];
+      repeat (SLOT_SETTLE) @(posedge pclk);
+      second_slot = -1.0;
+      while (second_slot < 0.0) begin
+        @(posedge pclk);
+        when = $realtime + 3 * PCLK_PERIOD;
+        if (phase_margin(clk_phase(when)) < SLOT_MARGIN) continue;
+        for (int n = SLOT_EDGES + SLOT_SETTLE; n * PCLK_PERIOD < 160 * clk_period && second_slot < 0.0; n++) begin
+          if (phase_margin(clk_phase(when + n * PCLK_PERIOD)) >= SLOT_MARGIN) second_slot = when + n * PCLK_PERIOD;
+        end
+      end
+      start = slot_edge(when);
+      first = execute_end(when);
+    endtask
+
+    // Wait for the second slot of the last aim, and give its edge and its edge r + 3
+    static task wait_second_slot(output longint start, output longint execute);
+      while ($realtime + 3 * PCLK_PERIOD < second_slot - 1.0) @(posedge pclk);
+      start = slot_edge(second_slot);
+      execute = execute_end(second_slot);
+    endtask
+
+    static task fire_capture(longint start, string what);
+      logic [31:0] unused;
+      slot_access(3, start, 1, CMD, CMD_TRIGGER, unused, what);
+    endtask
+
+    // Wait for the swap, find the capture, and check the model and FB_HIGH against
+    // what the words were built for
+    static task finish_capture(longint start, longint first, bit built_high, bit want, string what);
+      logic [31:0] status;
+      longint found;
+      wait_new_capture(capture_count, what, status);
+      locate_capture(start, what, found);
+      if (found != first) fail($sformatf("%s: the capture starts at edge %0d, the slot gave edge %0d", what, found, first));
+      if (captured_feedback_high(found) != built_high) fail($sformatf("%s: the model gives FB_HIGH %b for the capture, the words were built for %b", what, !built_high, built_high));
+      expect_feedback_high(want, what);
+    endtask
+
+    // Quiet captures, whose first words must come where the slots give them
+    static task quiet_captures();
+      longint start;
+      longint first;
+      for (int i = 0; i < 2; i++) begin
+        aim_capture(start, first);
+        fire_capture(start, "quiet capture");
+        finish_capture(start, first, 0, 0, "quiet capture");
+        $display("peq: fbhigh: a trigger from slot edge %0d captured from edge %0d", start, first);
+      end
+    endtask
+
+    // One word in a quiet capture, and FB_HIGH after it
+    static task feedback_case(int word, logic [63:0] value, logic [3:0] marks, string what);
+      longint start;
+      longint first;
+      $display("peq: fbhigh: %s in capture word %0d", what, word);
+      aim_capture(start, first);
+      place_feedback(first + word, value, what);
+      if (peq_model::high_samples(value, FB_BITS) !== marks) fail($sformatf("%s: the model marks %b in word %h, the word was built for %b", what, peq_model::high_samples(value, FB_BITS), value, marks));
+      fire_capture(start, what);
+      finish_capture(start, first, marks != 0, marks != 0, what);
+      if (marks != 0) clear_feedback_high(what);
+    endtask
+
+    static task set_feedback_high(string what);
+      longint start;
+      longint first;
+      aim_capture(start, first);
+      place_feedback(first + test_range(0, 255), high_feedback_word(), what);
+      fire_capture(start, what);
+      finish_capture(start, first, 1, 1, what);
+    endtask
+
+    // Each lane alone at the values either side of both thresholds
+    static task feedback_lanes();
+      int values [4];
+      bit sets [4];
+      values = '{1023, 1024, -1024, -1025};
+      sets = '{0, 1, 0, 1};
+      for (int lane = 0; lane < 4; lane++) begin
+        for (int i = 0; i < 4; i++) begin
+          feedback_case(test_range(1, 254), lane_feedback_word(lane, values[i]), sets[i] ? 4'(1 << lane) : 4'b0,
+                        $sformatf("lane %0d at %0d", lane, values[i]));
+        end
+      end
+    endtask
+
+    // The high word alone in word 0, and alone in word 255, which a flag
+    // clocked behind the capture's clock gate would miss
+    static task feedback_end_words();
+      int lane;
+      lane = test_range(0, 3);
+      feedback_case(0, lane_feedback_word(lane, 1024), 4'(1 << lane), $sformatf("word 0 alone, lane %0d", lane));
+      lane = test_range(0, 3);
+      feedback_case(CAPTURE_WORDS - 1, lane_feedback_word(lane, -1025), 4'(1 << lane), $sformatf("word 255 alone, lane %0d", lane));
+    endtask
+
+    // High words where no capture writes: with no capture, up to the word
+    // before word 0, and from the word after word 255 while the capture waits
+    // for its swap under HOLD and after it
+    static task feedback_outside();
+      logic [31:0] status;
+      longint start;
+      longint first;
+      longint high_end;
+
+      keep_plan(SLOT_PLAN);
+      high_end = cycle + 400;
+      for (longint e = cycle + 4; e < high_end; e++) place_feedback(e, high_feedback_word(), "no capture");
+      while (cycle < high_end) expect_feedback_high(0, "high feedback with no capture");
+
+      aim_capture(start, first);
+      for (longint e = cycle + 2; e < first; e++) place_feedback(e, high_feedback_word(), "before the trigger");
+      place_feedback(first, quiet_feedback_word(), "before the trigger");
+      fire_capture(start, "high words up to the word before word 0");
+      finish_capture(start, first, 0, 0, "high words up to the word before word 0");
+
+      write_register(CTRL, control_word(0, 1, 0, 0, 32));
+      aim_capture(start, first);
+      high_end = first + CAPTURE_WORDS + 300;
+      for (longint e = first + CAPTURE_WORDS; e < high_end; e++) place_feedback(e, high_feedback_word(), "after word 255");
+      fire_capture(start, "high words from the word after word 255");
+      while (cycle < first + CAPTURE_WORDS + 120) @(posedge clk);
+      read_status(status);
+      if (!status[SWAP_PENDING]) fail($sformatf("fbhigh: the capture does not wait for its swap under HOLD, STATUS %h", status));
+      if (status[FEEDBACK_HIGH] !== 1'b0) fail($sformatf("fbhigh: high words after word 255 set FB_HIGH while the capture waits for its swap, STATUS %h", status));
+      write_register(CTRL, control_word(0, 0, 0, 0, 32));
+      finish_capture(start, first, 0, 0, "high words from the word after word 255");
+      while (cycle < high_end) @(posedge clk);
+      expect_feedback_high(0, "high words after the swap");
+    endtask
+
+    // A STATUS read from a slot while a capture runs, with the one high word
+    // setting FB_HIGH at the given distance from edge r + 2 of the read
+    static task feedback_read_edge(int offset);
+      logic [31:0] value;
+      longint start;
+      longint first;
+      longint read_start;
+      longint execute;
+      longint set_edge;
+      string what;
+      what = $sformatf("set at edge r + 2 %s %0d of a read", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+      aim_capture(start, first);
+      fire_capture(start, what);
+      wait_second_slot(read_start, execute);
+      set_edge = execute - 1 + offset;
+      if (set_edge - 1 < first || set_edge - 1 >= first + CAPTURE_WORDS) begin
+        fail($sformatf("%s: the read slot at edge %0d falls outside the capture from edge %0d", what, read_start, first));
+      end else begin
+        place_feedback(set_edge - 1, high_feedback_word(), what);
+      end
+      slot_access(3, read_start, 0, STATUS, '0, value, what);
+      if (value[FEEDBACK_HIGH] !== (offset <= 0)) fail($sformatf("%s: the read from edge %0d returned FB_HIGH %b for the set at edge %0d", what, read_start, value[FEEDBACK_HIGH], set_edge));
+      $display("peq: fbhigh: %s: the read from slot edge %0d returned FB_HIGH %b for capture word %0d", what, read_start, value[FEEDBACK_HIGH], set_edge - 1 - first);
+      finish_capture(start, first, 1, 1, what);
+      clear_feedback_high(what);
+    endtask
+
+    // A clear from a slot while a capture runs, with the one high word setting
+    // FB_HIGH at the given distance from the edge that ends the clear's execute cycle
+    static task feedback_clear_edge(int offset);
+      logic [31:0] unused;
+      longint start;
+      longint first;
+      longint clear_start;
+      longint execute;
+      longint set_edge;
+      string what;
+      what = $sformatf("set at edge r + 3 %s %0d of a clear", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+      aim_capture(start, first);
+      fire_capture(start, what);
+      wait_second_slot(clear_start, execute);
+      set_edge = execute + offset;
+      if (set_edge - 1 < first || set_edge - 1 >= first + CAPTURE_WORDS) begin
+        fail($sformatf("%s: the clear slot at edge %0d falls outside the capture from edge %0d", what, clear_start, first));
+      end else begin
+        place_feedback(set_edge - 1, high_feedback_word(), what);
+      end
+      slot_access(3, clear_start, 1, STATUS, 32'h1 << FEEDBACK_HIGH, unused, what);
+      while (cycle <= set_edge + 1) @(posedge clk);
+      expect_feedback_high(offset >= 0, what);
+      $display("peq: fbhigh: %s: the clear from slot edge %0d %s the set by capture word %0d", what, clear_start, offset >= 0 ? string'("kept") : string'("removed"), set_edge - 1 - first);
+      finish_capture(start, first, 1, offset >= 0, what);
+      if (offset >= 0) clear_feedback_high($sformatf("%s, with no capture running", what));
+    endtask
+
+    // Writes that leave FB_HIGH, and a clear with no capture running
+    static task feedback_w1c();
+      set_feedback_high("W1C");
+      write_register(STATUS, 32'h0);
+      expect_feedback_high(1, "write of 0");
+      write_register(STATUS, DONE_BITS | (32'h1 << CLIPPED));
+      expect_feedback_high(1, "write of the other W1C bits");
+      write_register(STATUS, ~(32'h1 << FEEDBACK_HIGH));
+      expect_feedback_high(1, "write of every bit but FB_HIGH");
+      write_register(STATUS, 32'h1 << FEEDBACK_HIGH);
+      expect_feedback_high(0, "write of FB_HIGH with no capture running");
+      write_register(STATUS, 32'h1 << FEEDBACK_HIGH);
+      expect_feedback_high(0, "write of FB_HIGH, nothing set");
+    endtask
+
+    // presetn alone cuts a STATUS read during a quiet capture, and rst_n alone
+    // falls during a capture of high words
+    static task feedback_resets();
+      logic [31:0] data;
+      longint start;
+      longint first;
+      bit error;
+      bit aborted;
+      int refused;
+
+      set_feedback_high("before presetn");
+      aim_capture(start, first);
+      fire_capture(start, "capture across presetn");
+      fork
+        begin
+          apb_access(1'b0, STATUS, '0, data, error);
+          aborted = last_aborted;
+        end
+        begin
+          wait (apb_busy === 1'b1);
+          @(posedge psel);
+          wait_edges(6);
+          #(clk_period * 0.3);
+          pulse_reset(0, 1, RESET_LENGTH);
+        end
+      join
+      if (!aborted && (error || data[FEEDBACK_HIGH] !== 1'b1)) fail($sformatf("presetn: the STATUS read that presetn did not cut returned %h, error %b", data, error));
+      apb_access(1'b0, STATUS, '0, data, error);
+      if (error) fail("presetn: the first access after presetn was refused");
+      else if (data[FEEDBACK_HIGH] !== 1'b1 || data[CAPTURING] !== 1'b1) fail($sformatf("presetn: the first access read STATUS %h, expected CAPTURING and FB_HIGH", data));
+      finish_capture(start, first, 0, 1, "capture across presetn");
+      clear_feedback_high("after presetn");
+
+      set_feedback_high("before rst_n");
+      aim_capture(start, first);
+      for (longint e = first; e < first + CAPTURE_WORDS + 200; e++) place_feedback(e, high_feedback_word(), "rst_n");
+      fire_capture(start, "capture cut by rst_n");
+      while (cycle < first + 60) @(posedge clk);
+      pulse_reset(1, 0, RESET_LENGTH);
+
+      // Read from the first pclk cycle on, until the bridge sees the core out of reset
+      refused = 0;
+      error = 1;
+      while (error && refused < 8) begin
+        apb_access(1'b0, STATUS, '0, data, error);
+        if (error && data !== '0) fail($sformatf("rst_n: a refused read after the reset returned %h", data));
+        if (error) refused++;
+      end
+      if (error) fail("rst_n: eight reads after the reset were refused");
+      else if (data !== '0) fail($sformatf("rst_n: the first read that completed after the reset returned STATUS %h, expected 0", data));
+      settle_after_reset();
+      expect_register(STATUS, 32'h0, "after rst_n");
+      while (cycle < first + CAPTURE_WORDS + 200) @(posedge clk);
+      expect_feedback_high(0, "high words after rst_n cut the capture");
+      $display("peq: fbhigh: presetn alone kept FB_HIGH, rst_n alone cleared it, and %0d reads were refused after rst_n", refused);
+    endtask
+
+    // Random captures with a few high words, clears and reads, each read checked
+    // against the model
+    static task feedback_random();
+      logic [31:0] status;
+      longint start;
+      int choice;
+      high_permille = 3;
+      plan_background(256, 90);
+      for (int round = 0; round < 6; round++) begin
+        keep_plan(SLOT_PLAN);
+        trigger_capture($sformatf("random capture %0d", round), start);
+        for (int step = 0; step < 10; step++) begin
+          choice = test_range(0, 9);
+          if (choice < 5) read_status(status);
+          else if (choice < 7) write_register(STATUS, 32'h1 << FEEDBACK_HIGH);
+          else if (choice == 7) write_register(STATUS, 32'(test_random()) & ~(32'h1 << FEEDBACK_HIGH));
+          else if (choice == 8) write_register(STATUS, 32'(test_random()));
+          else wait_edges(test_range(1, 80));
+        end
+      end
+      high_permille = 0;
+    endtask
+
+    static task test_fbhigh();
+      longint reads_one;
+      longint reads_zero;
+
+      read_identity();
+      if (!HAS_FEEDBACK_HIGH) begin
+        fail($sformatf("fbhigh: %0d-bit feedback has no FB_HIGH", FB_BITS));
+        return;
+      end
+      expect_register(ID, 32'h5045_0300 | 32'(taps), "version 3");
+      expect_register(STATUS, 32'h0, "fbhigh: after reset");
+      reads_one = feedback_reads_one;
+      reads_zero = feedback_reads_zero;
+
+      $display("peq: fbhigh: quiet captures");
+      quiet_feedback = 1;
+      plan_background(256, 90);
+      quiet_captures();
+
+      $display("peq: fbhigh: each lane at 1023, 1024, -1024 and -1025");
+      feedback_lanes();
+
+      $display("peq: fbhigh: first and last words");
+      feedback_end_words();
+
+      $display("peq: fbhigh: high words outside a capture");
+      feedback_outside();
+
+      $display("peq: fbhigh: read and clear timing");
+      for (int offset = -1; offset <= 2; offset++) feedback_read_edge(offset);
+      for (int offset = -2; offset <= 1; offset++) feedback_clear_edge(offset);
+      feedback_w1c();
+
+      $display("peq: fbhigh: resets");
+      feedback_resets();
+
+      $display("peq: fbhigh: random captures");
+      feedback_random();
+      quiet_feedback = 0;
+
+      $display("peq: fbhigh: %0d STATUS reads had to show FB_HIGH set and %0d clear",
+               feedback_reads_one - reads_one, feedback_reads_zero - reads_zero);
+      if (feedback_reads_one == reads_one || feedback_reads_zero == reads_zero) fail("fbhigh: the reads did not reach both values of FB_HIGH");
+    endtask
+
     static task run(string name);
       initial_reset();
       $display("peq: clk %0.3f ns from %0.3f ns, pclk %0.1f ns from %0.3f ns", clk_period,
@@ -3110,11 +3692,14 @@
         "sweep": test_sweep();
         "extremes": test_extremes();
         "clip": test_clip();
+        "fbhigh": test_fbhigh();
         default: fail($sformatf("unknown test %s", name));
       endcase
       wait_edges(4);
       $display("peq: %0d STATUS reads were checked for CLIPPED, %0d had to show it set and %0d clear",
                clip_reads, clip_reads_one, clip_reads_zero);
+      $display("peq: %0d STATUS reads were checked for FB_HIGH, %0d had to show it set and %0d clear",
+               feedback_reads, feedback_reads_one, feedback_reads_zero);
       $display("peq: %0d ID reads were checked against %h for %0d-bit feedback", identity_reads, ID_HIGH, FB_BITS);
       if (switch_events > 0) begin
         $display("peq: %0d loads switch the filter output at UPDATE_DONE_TIME + %0d..%0d words",
@@ -3159,6 +3744,7 @@
       "sweep": limit = 250000;
       "extremes": limit = 160000;
       "clip": limit = 80000;
+      "fbhigh": limit = 80000;
       default: limit = 1000;
     endcase
     wait (cycle >= limit);
--- a/tb/peq_model_test.sv
+++ b/tb/peq_model_test.sv
@@ -256,6 +256,25 @@
     expect_value("14-bit sample 1 of a 12-bit word", peq_model::fb_sample(64'h0000_0000_0080_0000, 1, 14), 512);
     expect_value("12-bit sample 1 of the same word", peq_model::fb_sample(64'h0000_0000_0080_0000, 1), -2048);
 
+    // Feedback headroom marks at the 12-bit threshold, one lane at a time
+    $display("model: feedback headroom marks");
+    begin
+      int values [4];
+      bit marked [4];
+      values = '{1023, 1024, -1024, -1025};
+      marked = '{0, 1, 0, 1};
+      for (int p = 0; p < 4; p++) begin
+        for (int i = 0; i < 4; i++) begin
+          samples = '{0, 0, 0, 0};
+          samples[p] = values[i];
+          expect_value($sformatf("lane %0d at %0d", p, values[i]),
+                       peq_model::high_samples(peq_model::pack_fb(samples, 12), 12), marked[i] ? 1 << p : 0);
+        end
+      end
+      samples = '{2047, -2048, 1023, -1024};
+      expect_value("full scale in lanes 0 and 1", peq_model::high_samples(peq_model::pack_fb(samples)), 4'b0011);
+    end
+
     // Errors at the ends of their range
     $display("model: error range");
     expect_value("12-bit e low", peq_model::lms_error(-512, 2047, 2), -4095);
