// Hanoi-PEQ top-level testbench

`timescale 1ns / 1ps

module peq_tb;

  import peq_model_pkg::*;

  localparam int RECORD_SIZE = 1 << 18;
  localparam int ERROR_LIMIT = 20;
  localparam real PCLK_PERIOD = 25.0;
  localparam real RESET_LENGTH = 200.0;
  localparam real EDGE_MARGIN = 0.3;

  // The bench reads an output at the edge after the one that set it. A word that
  // the port samples at edge e leaves the filter after edge e+5, so it is seen at
  // edge e+6, and a pass-through word is seen at edge e+2.
  localparam int FIR_LATENCY = 5;
  localparam int OUTPUT_DELAY = FIR_LATENCY + 1;
  localparam int PASS_DELAY = 2;

  // Engine timing
  localparam int SEARCH_READS = 2048;
  localparam int SEARCH_DONE_DELAY = 16;
  localparam int LOAD_DELAY = 32;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] CMD = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] DELAY = 12'h010;
  localparam logic [11:0] PEAK = 12'h014;
  localparam logic [11:0] UPDATE_COUNT = 12'h018;
  localparam logic [11:0] MEM_HIGH = 12'h01C;
  localparam logic [11:0] CYCLE = 12'h020;
  localparam logic [11:0] SEARCH_START_TIME = 12'h024;
  localparam logic [11:0] SEARCH_DONE_TIME = 12'h028;
  localparam logic [11:0] UPDATE_START_TIME = 12'h02C;
  localparam logic [11:0] UPDATE_DONE_TIME = 12'h030;
  localparam logic [11:0] COEF = 12'h040;
  localparam logic [11:0] ACTIVE = 12'h080;
  localparam logic [11:0] TX_MEM = 12'h400;
  localparam logic [11:0] FB_MEM = 12'h800;

  localparam logic [31:0] CTRL_RESET = 32'h0020_0000;
  localparam logic [31:0] CMD_TRIGGER = 32'h1;
  localparam logic [31:0] CMD_SEARCH = 32'h2;
  localparam logic [31:0] CMD_UPDATE = 32'h4;
  localparam logic [31:0] CMD_LOAD = 32'h8;

  // STATUS bits
  localparam int CAPTURING = 0;
  localparam int SWAP_PENDING = 1;
  localparam int SEARCHING = 2;
  localparam int UPDATING = 3;
  localparam int LOAD_PENDING = 4;
  localparam int READ_PAIR = 5;
  localparam int READ_READY = 6;
  localparam int TRIG_DROPPED = 8;
  localparam int SEARCH_DONE = 9;
  localparam int UPDATE_DONE = 10;
  localparam logic [31:0] BUSY_BITS = (32'h1 << CAPTURING) | (32'h1 << SWAP_PENDING) | (32'h1 << SEARCHING) |
                                      (32'h1 << UPDATING) | (32'h1 << LOAD_PENDING);
  localparam logic [31:0] DONE_BITS = (32'h1 << TRIG_DROPPED) | (32'h1 << SEARCH_DONE) | (32'h1 << UPDATE_DONE);

  // Ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [39:0] tx_in_data;
  logic tx_in_valid;
  logic [47:0] fb_in_data;
  logic [39:0] tx_out_data;
  logic tx_out_valid;
  logic [95:0] rp_in_data;
  logic rp_in_valid;
  logic [95:0] rp_out_data;
  logic rp_out_valid;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  peq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tx_in_data(tx_in_data),
    .tx_in_valid(tx_in_valid),
    .fb_in_data(fb_in_data),
    .tx_out_data(tx_out_data),
    .tx_out_valid(tx_out_valid),
    .rp_in_data(rp_in_data),
    .rp_in_valid(rp_in_valid),
    .rp_out_data(rp_out_data),
    .rp_out_valid(rp_out_valid),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Edges of clk so far, which name every word by the edge that sampled it
  longint cycle = 0;

  // APB master
  logic apb_request = 1'b0;
  logic apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic apb_response;
  logic [31:0] apb_response_data;
  logic apb_response_error;
  logic apb_aborted;
  logic apb_timed_out;
  logic apb_unknown;
  longint apb_start_cycle;
  longint apb_end_cycle;
  logic apb_busy;

  peq_apb_master apb (
    .pclk(pclk),
    .presetn(presetn),
    .clock_cycle(cycle),
    .request(apb_request),
    .request_write(apb_request_write),
    .request_address(apb_request_address),
    .request_data(apb_request_data),
    .response(apb_response),
    .response_data(apb_response_data),
    .response_error(apb_response_error),
    .response_aborted(apb_aborted),
    .response_timed_out(apb_timed_out),
    .response_unknown(apb_unknown),
    .start_cycle(apb_start_cycle),
    .end_cycle(apb_end_cycle),
    .busy(apb_busy),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

  // Run control

  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  int taps = 8;
  bit finished = 0;

  class peq_report;

    static function void fail(string message);
      errors++;
      $display("BENCH FAIL %s (edge %0d, %0t)", message, cycle, $realtime);
      if (errors >= ERROR_LIMIT) finish();
    endfunction

    static function void finish();
      if (finished) return;
      finished = 1;
      if (errors == 0) begin
        $display("peq: %s done after %0d clk edges", test_name, cycle);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      end
      $finish;
    endfunction

  endclass

  // Random numbers, one stream for the stimulus and one for the test steps
  longint unsigned stimulus_state = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned test_state = 64'hD1B5_4A32_D192_ED03;

  function automatic longint unsigned stimulus_random();
    stimulus_state ^= stimulus_state << 13;
    stimulus_state ^= stimulus_state >> 7;
    stimulus_state ^= stimulus_state << 17;
    return stimulus_state;
  endfunction

  function automatic int stimulus_range(int low, int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'(stimulus_random() % span);
  endfunction

  // Clocks

  real clk_period = 6.94;
  real clk_start = 5.0;
  real pclk_start = 5.0;

  initial begin
    int unsigned phase_seed;
    clk = 1'b0;
    pclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 6.94;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    clk_start = 5.0 + real'((phase_seed * 32'd2654435761) % 997) * clk_period / 997.0;
    pclk_start = 5.0 + real'((phase_seed * 32'd40503 + 7) % 991) * PCLK_PERIOD / 991.0;
    fork
      begin
        #(clk_start);
        forever begin
          clk = 1'b1;
          #(clk_period / 2.0);
          clk = 1'b0;
          #(clk_period / 2.0);
        end
      end
      begin
        #(pclk_start);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD / 2.0);
          pclk = 1'b0;
          #(PCLK_PERIOD / 2.0);
        end
      end
    join
  end

  // Stimulus

  typedef enum {TX_QUIET, TX_RANDOM, TX_CONSTANT, TX_PLAN} tx_mode_t;
  typedef enum {FB_RANDOM, FB_LOOPBACK, FB_CONSTANT, FB_PLAN} fb_mode_t;

  localparam int PLAN_SIZE = 2048;
  localparam logic [95:0] RP_MARKER = 96'hA5C3_0F96_5AA5_3CC3_F00F_9669;

  tx_mode_t tx_mode = TX_QUIET;
  fb_mode_t fb_mode = FB_RANDOM;
  int tx_amplitude = 512;
  int valid_percent = 100;
  bit tx_extremes = 0;
  logic [39:0] tx_constant = '0;
  logic [47:0] fb_constant = '0;
  int loopback_noise = 16;
  longint plan_start = 0;
  int plan_length = 0;
  logic [39:0] plan_tx [PLAN_SIZE];
  logic plan_valid [PLAN_SIZE];
  logic [47:0] plan_fb [PLAN_SIZE];
  bit rp_marker_armed = 0;
  longint rp_marker_edge = 0;
  longint quiet_until = 0;
  int output_history [8];
  logic [39:0] next_tx_data;
  logic next_tx_valid;
  logic [47:0] next_fb_data;
  logic [95:0] next_rp_data;
  logic next_rp_valid;

  function automatic int random_tx_sample();
    int choice;
    if (tx_extremes) begin
      choice = stimulus_range(0, 3);
      if (choice == 0) return -512;
      if (choice == 1) return 511;
    end
    return stimulus_range(-tx_amplitude, tx_amplitude - 1);
  endfunction

  // Feedback through a short channel from the filter output just seen
  function automatic logic [47:0] loopback_word();
    int samples [4];
    for (int p = 0; p < 4; p++) begin
      output_history[p] = output_history[p + 4];
      if ($isunknown(tx_out_data)) output_history[p + 4] = 0;
      else output_history[p + 4] = peq_model::tx_sample({8'b0, tx_out_data}, p);
    end
    for (int p = 0; p < 4; p++) begin
      longint value;
      value = 3 * output_history[p + 2] - (output_history[p + 1] >>> 1);
      value += stimulus_range(-loopback_noise, loopback_noise - 1);
      samples[p] = int'(peq_model::saturate(value, 12));
    end
    return peq_model::pack_fb(samples);
  endfunction

  // Choose the inputs that the ports sample at edge e+1
  function automatic void drive_inputs(longint e);
    longint next;
    int samples [4];
    logic [39:0] data;
    logic valid;
    logic [47:0] feedback;
    logic [95:0] return_data;
    bit quiet;
    next = e + 1;
    quiet = !rst_n || next <= quiet_until;

    for (int p = 0; p < 4; p++) samples[p] = stimulus_range(-512, 511);
    data = peq_model::pack_tx(samples);
    valid = 1'b0;
    case (tx_mode)
      TX_RANDOM: begin
        for (int p = 0; p < 4; p++) samples[p] = random_tx_sample();
        data = peq_model::pack_tx(samples);
        valid = stimulus_range(0, 99) < valid_percent;
      end
      TX_CONSTANT: begin
        data = tx_constant;
        valid = 1'b1;
      end
      TX_PLAN: begin
        if (next >= plan_start && next < plan_start + plan_length) begin
          data = plan_tx[next - plan_start];
          valid = plan_valid[next - plan_start];
        end
      end
      default: valid = 1'b0;
    endcase
    if (quiet) valid = 1'b0;

    feedback = loopback_word();
    case (fb_mode)
      FB_RANDOM: begin
        for (int p = 0; p < 4; p++) samples[p] = stimulus_range(-2048, 2047);
        feedback = peq_model::pack_fb(samples);
      end
      FB_CONSTANT: feedback = fb_constant;
      FB_PLAN: begin
        feedback = '0;
        if (next >= plan_start && next < plan_start + plan_length) begin
          feedback = plan_fb[next - plan_start];
        end
      end
      default: ;
    endcase

    for (int i = 0; i < 3; i++) return_data[32 * i +: 32] = 32'(stimulus_random());
    if (rp_marker_armed) begin
      return_data = (next == rp_marker_edge) ? RP_MARKER : '0;
    end

    next_tx_data = data;
    next_tx_valid = valid;
    next_fb_data = feedback;
    next_rp_data = return_data;
    next_rp_valid = !quiet && stimulus_range(0, 3) != 0;
  endfunction

  // Records, indexed by the edge at which a port sampled or the bench observed

  logic [39:0] record_tx [RECORD_SIZE];
  logic record_valid [RECORD_SIZE];
  logic [47:0] record_fb [RECORD_SIZE];
  logic [95:0] record_rp [RECORD_SIZE];
  logic record_rp_valid [RECORD_SIZE];
  logic [39:0] record_out [RECORD_SIZE];
  logic [95:0] record_rp_out [RECORD_SIZE];

  function automatic int slot(longint e);
    return int'(e % RECORD_SIZE);
  endfunction

  // Filter and pass-through checks

  typedef enum {CHECK_FIXED, CHECK_ARMED, CHECK_DEFERRED} check_mode_t;

  coef_set_t current_set;
  check_mode_t check_mode = CHECK_FIXED;
  longint flush_edge = 0;
  longint arm_word = 0;
  longint last_word = 0;
  longint valid_outputs = 0;
  longint count_from = 0;
  longint saturated_high = 0;
  longint saturated_low = 0;
  bit reset_seen = 0;
  longint reset_rise_edge = 0;

  // Switch timing against UPDATE_DONE_TIME, in edges
  longint switch_offset_low = -1000000;
  longint switch_offset_high = 1000000;
  int switch_events = 0;

  initial current_set = peq_model::default_coefficients();

  // A core reset clears the pipeline. A word sampled at or before the last edge
  // ahead of the reset is never seen, and later words see only zeros behind.
  function automatic bit flushed(longint word, int delay);
    return word <= flush_edge && word + delay > flush_edge;
  endfunction

  function automatic logic [39:0] expected_word(longint word, coef_set_t set);
    word_history_t history;
    if (flushed(word, OUTPUT_DELAY)) return '0;
    for (int back = 0; back < 4; back++) begin
      longint source;
      source = word - back;
      if (source < 1 || (word > flush_edge && source <= flush_edge)) history[back] = '0;
      else history[back] = record_valid[slot(source)] ? record_tx[slot(source)] : '0;
    end
    return peq_model::filter_word(history, set, taps);
  endfunction

  function automatic logic expected_valid(longint word);
    if (word < 1 || flushed(word, OUTPUT_DELAY)) return 1'b0;
    return record_valid[slot(word)];
  endfunction

  function automatic void check_filter(longint e);
    longint word;
    logic [39:0] expected;
    word = e - OUTPUT_DELAY;
    record_out[slot(e)] = tx_out_data;
    last_word = word;

    if (tx_out_valid !== expected_valid(word)) begin
      peq_report::fail($sformatf("tx_out_valid is %b for word %0d, expected %b", tx_out_valid,
                                 word, expected_valid(word)));
    end
    if (tx_out_valid === 1'b1 && e >= count_from) valid_outputs++;
    for (int p = 0; p < 4; p++) begin
      if (peq_model::tx_sample({8'b0, tx_out_data}, p) == 511) saturated_high++;
      if (peq_model::tx_sample({8'b0, tx_out_data}, p) == -512) saturated_low++;
    end

    if (check_mode == CHECK_DEFERRED) return;
    expected = expected_word(word, current_set);
    if (tx_out_data !== expected) begin
      if (check_mode == CHECK_ARMED) begin
        check_mode = CHECK_DEFERRED;
      end else begin
        peq_report::fail($sformatf("tx_out_data is %h for word %0d, expected %h", tx_out_data,
                                   word, expected));
      end
    end
  endfunction

  function automatic void check_passthrough(longint e);
    longint word;
    logic expected;
    word = e - PASS_DELAY;
    record_rp_out[slot(e)] = rp_out_data;
    if (word < 1) return;
    if (rp_out_data !== record_rp[slot(word)]) begin
      peq_report::fail($sformatf("rp_out_data is %h, expected %h", rp_out_data,
                                 record_rp[slot(word)]));
    end
    expected = !flushed(word, PASS_DELAY) && record_rp_valid[slot(word)];
    if (rp_out_valid !== expected) begin
      peq_report::fail($sformatf("rp_out_valid is %b, expected %b", rp_out_valid, expected));
    end
  endfunction

  // Monitor and driver

  always @(posedge clk) begin : monitor
    longint e;
    int index;
    e = cycle + 1;
    index = slot(e);
    record_tx[index] = tx_in_data;
    record_valid[index] = tx_in_valid && rst_n;
    record_fb[index] = fb_in_data;
    record_rp[index] = rp_in_data;
    record_rp_valid[index] = rp_in_valid && rst_n;
    if (reset_seen) begin
      check_filter(e);
      check_passthrough(e);
      if ($isunknown({tx_out_valid, rp_out_valid, pready})) begin
        peq_report::fail("a control output is unknown after reset");
      end
    end
    drive_inputs(e);
    tx_in_data <= next_tx_data;
    tx_in_valid <= next_tx_valid;
    fb_in_data <= next_fb_data;
    rp_in_data <= next_rp_data;
    rp_in_valid <= next_rp_valid;
    cycle <= e;
  end

  always @(negedge rst_n) begin
    flush_edge = cycle;
    current_set = peq_model::default_coefficients();
    check_mode = CHECK_FIXED;
    reset_seen = 1;
  end

  always @(posedge rst_n) begin
    quiet_until = cycle + 8;
    reset_rise_edge = cycle;
  end

  // Test steps

  localparam int WORKLOAD_LOADS = 4;
  localparam int MAX_LOADS = 16;
  localparam int SWEEP_POINTS = 50;
  localparam int RESET_SWEEP = 32;

  longint apb_start = 0;
  longint apb_end = 0;
  bit last_aborted = 0;
  logic [31:0] status_seen = '0;

  // The test steps live in a class of static methods, so that a simulator
  // builds each step once instead of expanding it at every call.
  class peq_bench;

    static function void fail(string message);
      peq_report::fail(message);
    endfunction

    static function longint unsigned test_random();
      test_state ^= test_state << 13;
      test_state ^= test_state >> 7;
      test_state ^= test_state << 17;
      return test_state;
    endfunction

    static function int test_range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(test_random() % span);
    endfunction

    // Distance from a time to the nearest rising edge of either clock
    static function bit near_edge(real when);
      real offset;
      offset = when - clk_start;
      offset = offset - $floor(offset / clk_period) * clk_period;
      if (offset < EDGE_MARGIN || clk_period - offset < EDGE_MARGIN) return 1;
      offset = when - pclk_start;
      offset = offset - $floor(offset / PCLK_PERIOD) * PCLK_PERIOD;
      if (offset < EDGE_MARGIN || PCLK_PERIOD - offset < EDGE_MARGIN) return 1;
      return 0;
    endfunction

    // Wait until a pulse of this length can start and end away from clock edges
    static task wait_safe_time(real length);
      while (near_edge($realtime) || near_edge($realtime + length)) begin
        #(0.37);
      end
    endtask

    static task wait_edges(int count);
      repeat (count) @(posedge clk);
    endtask

    // Records

    static function logic [47:0] recorded_tx_word(longint e);
      if (e < 1) return '0;
      return peq_model::capture_tx_word(record_tx[slot(e)], record_valid[slot(e)]);
    endfunction

    static function logic [47:0] recorded_fb_word(longint e);
      if (e < 1) return '0;
      return record_fb[slot(e)];
    endfunction

    static function capture_t recorded_tx_capture(longint start);
      capture_t words;
      for (int n = 0; n < CAPTURE_WORDS; n++) words[n] = recorded_tx_word(start + n);
      return words;
    endfunction

    static function capture_t recorded_fb_capture(longint start);
      capture_t words;
      for (int n = 0; n < CAPTURE_WORDS; n++) words[n] = recorded_fb_word(start + n);
      return words;
    endfunction

    // Model results on the capture that starts at an edge
    static task model_search(longint start, output int lag, output longint peak, output bit overflow);
      correlation_t correlation;
      peq_model::delay_search(recorded_tx_capture(start), recorded_fb_capture(start), lag, peak,
                              correlation, overflow);
    endtask

    static task model_update(longint start, int delay, int gain, int step, inout coef_set_t weight);
      gradient_t gradient;
      peq_model::lms_update(recorded_tx_capture(start), recorded_fb_capture(start), delay, gain,
                            step, taps, weight, gradient);
    endtask

    // Coefficient switches

    // The next load may switch the filter to a set that is not known yet
    static function void arm_switch();
      if (check_mode == CHECK_FIXED) begin
        check_mode = CHECK_ARMED;
        arm_word = last_word + 1;
      end
    endfunction

    // Check every word since the switch was armed against the old and the new set.
    // Each word must match one of them, with no old word after a new one, and the
    // switch must be done by the last word seen.
    static task resolve_switch(coef_set_t next_set, string what, output longint low,
                               output longint high);
      longint last_old;
      longint first_new;
      longint until_word;
      bit bad;
      last_old = arm_word - 1;
      first_new = -1;
      until_word = last_word;
      bad = 0;
      if (check_mode == CHECK_FIXED) fail($sformatf("%s: no switch was armed", what));
      for (longint word = arm_word; word <= until_word && !bad; word++) begin
        logic [39:0] seen;
        logic [39:0] old_word;
        logic [39:0] new_word;
        bit old_match;
        bit new_match;
        seen = record_out[slot(word + OUTPUT_DELAY)];
        old_word = expected_word(word, current_set);
        new_word = expected_word(word, next_set);
        old_match = seen === old_word;
        new_match = seen === new_word;
        if (!old_match && !new_match) begin
          fail($sformatf("%s: word %0d is %h, the old set gives %h and the new set %h", what,
                         word, seen, old_word, new_word));
          bad = 1;
        end else if (old_match && !new_match) begin
          if (first_new >= 0) begin
            fail($sformatf("%s: word %0d uses the old set after word %0d used the new one",
                           what, word, first_new));
            bad = 1;
          end
          last_old = word;
        end else if (new_match && !old_match && first_new < 0) begin
          first_new = word;
        end
      end
      if (!bad && last_old > until_word - 8) begin
        fail($sformatf("%s: the filter still used the old set at word %0d of %0d", what, last_old,
                       until_word));
      end
      low = last_old + 1;
      high = (first_new >= 0) ? first_new : until_word + 1;
      current_set = next_set;
      check_mode = CHECK_FIXED;
    endtask

    // Compare a switch with the load's time stamp
    static function void note_switch(longint low, longint high, longint load_time, string what);
      if (high - low > 4) begin
        $display("peq: %s: the sets differ too little to time the switch", what);
        return;
      end
      $display("peq: %s: output switches at word %0d..%0d, UPDATE_DONE_TIME %0d", what, low, high,
               load_time);
      if (low - load_time > switch_offset_low) switch_offset_low = low - load_time;
      if (high - load_time < switch_offset_high) switch_offset_high = high - load_time;
      switch_events++;
      if (switch_offset_low > switch_offset_high) begin
        fail($sformatf("%s: the switch is not at a fixed distance from UPDATE_DONE_TIME", what));
      end
    endfunction

    // Register access

    static function string register_name(logic [11:0] address);
      case (address)
        ID: return "ID";
        CTRL: return "CTRL";
        CMD: return "CMD";
        STATUS: return "STATUS";
        DELAY: return "DELAY";
        PEAK: return "PEAK";
        UPDATE_COUNT: return "UPDATE_COUNT";
        MEM_HIGH: return "MEM_HIGH";
        CYCLE: return "CYCLE";
        SEARCH_START_TIME: return "SEARCH_START_TIME";
        SEARCH_DONE_TIME: return "SEARCH_DONE_TIME";
        UPDATE_START_TIME: return "UPDATE_START_TIME";
        UPDATE_DONE_TIME: return "UPDATE_DONE_TIME";
        default: ;
      endcase
      if (address >= COEF && address < COEF + 12'h40) return $sformatf("COEF[%0d]", (address - COEF) / 4);
      if (address >= ACTIVE && address < ACTIVE + 12'h40) return $sformatf("ACTIVE[%0d]", (address - ACTIVE) / 4);
      if (address >= TX_MEM && address < FB_MEM) return $sformatf("TX_MEM[%0d]", (address - TX_MEM) / 4);
      if (address >= FB_MEM && address < 12'hC00) return $sformatf("FB_MEM[%0d]", (address - FB_MEM) / 4);
      return $sformatf("address %h", address);
    endfunction

    static task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, output bit error);
      wait (apb_request === 1'b0 && apb_response === 1'b0);
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = data;
      apb_request = 1'b1;
      wait (apb_response === 1'b1);
      read_data = apb_response_data;
      error = apb_response_error;
      apb_start = apb_start_cycle;
      apb_end = apb_end_cycle;
      last_aborted = apb_aborted;
      apb_request = 1'b0;
      wait (apb_response === 1'b0);
      if (apb_timed_out) fail($sformatf("APB %s of %s hangs", write ? "write" : "read", register_name(address)));
      if (apb_unknown) fail($sformatf("APB response to %s is unknown", register_name(address)));
    endtask

    static task write_register(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit error;
      apb_access(1'b1, address, data, unused, error);
      if (error) fail($sformatf("write of %h to %s was refused", data, register_name(address)));
    endtask

    static task write_refused(logic [11:0] address, logic [31:0] data, string why);
      logic [31:0] unused;
      bit error;
      apb_access(1'b1, address, data, unused, error);
      if (!error) fail($sformatf("write of %h to %s (%s) was not refused", data, register_name(address), why));
    endtask

    static task read_register(logic [11:0] address, output logic [31:0] data);
      bit error;
      apb_access(1'b0, address, '0, data, error);
      if (error) fail($sformatf("read of %s was refused", register_name(address)));
    endtask

    static task read_refused(logic [11:0] address, string why);
      logic [31:0] data;
      bit error;
      apb_access(1'b0, address, '0, data, error);
      if (!error) fail($sformatf("read of %s (%s) was not refused", register_name(address), why));
      else if (data !== '0) fail($sformatf("refused read of %s returned %h", register_name(address), data));
    endtask

    static task expect_register(logic [11:0] address, logic [31:0] want, string what);
      logic [31:0] data;
      read_register(address, data);
      if (data !== want) fail($sformatf("%s: %s is %h, expected %h", what, register_name(address), data, want));
    endtask

    static task command(logic [31:0] bits);
      write_register(CMD, bits);
    endtask

    // Every STATUS read also gathers its bits into status_seen
    static task read_status(output logic [31:0] status);
      read_register(STATUS, status);
      status_seen |= status;
    endtask

    // Poll STATUS until the given bits are clear
    static task wait_status_clear(logic [31:0] mask, int timeout_edges, string what,
                                  output logic [31:0] status);
      longint limit;
      limit = cycle + timeout_edges;
      forever begin
        read_status(status);
        if ((status & mask) == 0) break;
        if (cycle > limit) begin
          fail($sformatf("%s: STATUS %h still busy after %0d edges", what, status, timeout_edges));
          break;
        end
      end
    endtask

    // Wait until the capture counter moves past a value and the capture has swapped in
    static task wait_new_capture(logic [7:0] count, string what, output logic [31:0] status);
      longint limit;
      limit = cycle + 256 * taps + 3000;
      forever begin
        read_status(status);
        if (status[23:16] != count && (status & 32'h3) == 0) break;
        if (cycle > limit) begin
          fail($sformatf("%s: no new capture, STATUS %h", what, status));
          break;
        end
      end
      if (!status[READ_READY]) fail($sformatf("%s: read pair not ready, STATUS %h", what, status));
    endtask

    static task wait_idle(int timeout_edges, string what);
      logic [31:0] status;
      wait_status_clear(BUSY_BITS, timeout_edges, what, status);
    endtask

    static task read_identity();
      logic [31:0] id;
      read_register(ID, id);
      if (id[31:8] !== 24'h5045_01) fail($sformatf("ID is %h", id));
      taps = int'(id[7:0]);
      if (taps < 6 || taps > MAX_TAPS) begin
        fail($sformatf("TAPS %0d is outside 6 to 10", taps));
        taps = 8;
      end
      $display("peq: ID %h, TAPS %0d", id, taps);
    endtask

    static task read_weights(output coef_set_t weight);
      logic [31:0] data;
      for (int k = 0; k < MAX_TAPS; k++) weight[k] = 0;
      for (int k = 0; k < taps; k++) begin
        read_register(COEF + 12'(4 * k), data);
        if (data[31:16] !== {16{data[15]}}) fail($sformatf("COEF[%0d] is %h, not sign-extended", k, data));
        weight[k] = int'($signed(data[15:0]));
      end
    endtask

    static task read_active(output coef_set_t coef);
      logic [31:0] data;
      for (int k = 0; k < MAX_TAPS; k++) coef[k] = 0;
      for (int k = 0; k < taps; k++) begin
        read_register(ACTIVE + 12'(4 * k), data);
        if (data[31:8] !== {24{data[7]}}) fail($sformatf("ACTIVE[%0d] is %h, not sign-extended", k, data));
        coef[k] = int'($signed(data[7:0]));
      end
    endtask

    static task write_weights(coef_set_t weight);
      for (int k = 0; k < taps; k++) write_register(COEF + 12'(4 * k), 32'(weight[k]));
    endtask

    static function bit same_set(coef_set_t a, coef_set_t b);
      for (int k = 0; k < taps; k++) begin
        if (a[k] != b[k]) return 0;
      end
      return 1;
    endfunction

    static function string set_text(coef_set_t set);
      string text;
      text = "";
      for (int k = 0; k < taps; k++) text = {text, $sformatf(" %0d", set[k])};
      return text;
    endfunction

    static task expect_weights(coef_set_t want, string what);
      coef_set_t seen;
      read_weights(seen);
      if (!same_set(seen, want)) fail($sformatf("%s: COEF is%s, the model gives%s", what, set_text(seen), set_text(want)));
    endtask

    static task expect_active(coef_set_t want, string what);
      coef_set_t seen;
      read_active(seen);
      if (!same_set(seen, want)) fail($sformatf("%s: ACTIVE is%s, the model gives%s", what, set_text(seen), set_text(want)));
    endtask

    static function logic [31:0] control_word(bit cont, bit hold, int gain, int step, int settle);
      logic [31:0] value;
      value = '0;
      value[0] = cont;
      value[1] = hold;
      value[5:4] = 2'(gain);
      value[12:8] = 5'(step);
      value[23:16] = 8'(settle);
      return value;
    endfunction

    // Read one whole capture word through a window and MEM_HIGH
    static task read_capture_word(logic [11:0] window, int index, output logic [47:0] word);
      logic [31:0] low;
      logic [31:0] high;
      read_register(window + 12'(4 * index), low);
      read_register(MEM_HIGH, high);
      if (high[31:16] !== '0) fail($sformatf("MEM_HIGH is %h, bits 31:16 not zero", high));
      word = {high[15:0], low};
    endtask

    // Find the edge at which the read pair's first word was sampled. Where the
    // data repeats, the earliest edge after the trigger is taken.
    static task locate_capture(longint earliest, string what, output longint start);
      logic [47:0] tx_first;
      logic [47:0] fb_first;
      logic [47:0] tx_last;
      logic [47:0] fb_last;
      int match_count;
      read_capture_word(TX_MEM, 0, tx_first);
      read_capture_word(FB_MEM, 0, fb_first);
      start = -1;
      match_count = 0;
      for (longint e = cycle - 256; e >= earliest && e >= 1 && e > cycle - RECORD_SIZE + 512; e--) begin
        if (recorded_tx_word(e) === tx_first && recorded_fb_word(e) === fb_first) begin
          start = e;
          match_count++;
        end
      end
      if (start < 0) begin
        fail($sformatf("%s: capture word 0 (%h, %h) is no input word after edge %0d", what,
                       tx_first, fb_first, earliest));
        return;
      end
      read_capture_word(TX_MEM, 255, tx_last);
      read_capture_word(FB_MEM, 255, fb_last);
      if (tx_last !== recorded_tx_word(start + 255) || fb_last !== recorded_fb_word(start + 255)) begin
        fail($sformatf("%s: capture word 255 (%h, %h) is not the input of edge %0d", what, tx_last,
                       fb_last, start + 255));
      end
      if (match_count > 1) $display("peq: %s: the first word matches %0d edges, the earliest is taken", what, match_count);
    endtask

    // Resets

    // Let both clocks run before the first reset, so that it falls on reset
    // synchronizers that hold 1 and reaches every flop behind a clock gate.
    static task initial_reset();
      rst_n = 1'b1;
      presetn = 1'b1;
      repeat (3) @(posedge pclk);
      pulse_reset(1, 1, RESET_LENGTH);
      repeat (16) @(posedge pclk);
    endtask

    // Pulse one or both resets for exactly the given length
    static task pulse_reset(bit core, bit bridge, real length);
      wait_safe_time(length);
      if (core) rst_n = 1'b0;
      if (bridge) presetn = 1'b0;
      #(length);
      if (core) rst_n = 1'b1;
      if (bridge) presetn = 1'b1;
    endtask

    // Wait long enough for the bridge to see the core out of reset
    static task settle_after_reset();
      repeat (12) @(posedge pclk);
    endtask

    // Shared steps

    // Random traffic with the feedback looped back through the filter
    static task start_traffic(int percent);
      tx_amplitude = 400;
      tx_extremes = 0;
      valid_percent = percent;
      tx_mode = TX_RANDOM;
      fb_mode = FB_LOOPBACK;
    endtask

    static task trigger_capture(string what, output longint start);
      logic [31:0] status;
      logic [7:0] count;
      longint issued;
      read_status(status);
      command(CMD_TRIGGER);
      issued = apb_start;
      count = status[23:16];
      read_status(status);
      if (!status[CAPTURING]) fail($sformatf("%s: CAPTURING is clear right after the trigger, STATUS %h", what, status));
      wait_new_capture(count, what, status);
      locate_capture(issued, what, start);
      $display("peq: %s: capture of edges %0d to %0d, trigger issued at edge %0d", what, start,
               start + 255, issued);
    endtask

    // Run a search and check it against the model on the capture at start
    static task run_search(longint start, string what, output int lag);
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] begin_time;
      logic [31:0] done_time;
      longint peak;
      bit overflow;
      model_search(start, lag, peak, overflow);
      if (overflow) fail($sformatf("%s: the data overflows R, a case the register cannot hold", what));
      command(CMD_SEARCH);
      read_status(status);
      if (!status[SEARCHING]) fail($sformatf("%s: SEARCHING is clear right after the command, STATUS %h", what, status));
      wait_status_clear(32'h1 << SEARCHING, 3000, what, status);
      if (!status[SEARCH_DONE]) fail($sformatf("%s: SEARCH_DONE not set", what));
      expect_register(DELAY, 32'(lag), what);
      expect_register(PEAK, 32'(peak), what);
      read_register(SEARCH_START_TIME, begin_time);
      read_register(SEARCH_DONE_TIME, done_time);
      if (done_time - begin_time != SEARCH_READS - 1 + SEARCH_DONE_DELAY) begin
        fail($sformatf("%s: %0d cycles from the first read to DELAY", what, done_time - begin_time));
      end
      write_register(STATUS, 32'h1 << SEARCH_DONE);
      read_status(value);
      if (value[SEARCH_DONE]) fail($sformatf("%s: SEARCH_DONE not cleared", what));
      $display("peq: %s: peak at lag %0d, R %0d", what, lag, peak);
    endtask

    // Run an update and check COEF, ACTIVE, the times and the filter switch
    static task run_update(longint start, int delay, int gain, int step, inout coef_set_t weight,
                           input string what);
      logic [31:0] status;
      logic [31:0] begin_time;
      logic [31:0] done_time;
      logic [31:0] count_before;
      logic [31:0] count_after;
      coef_set_t next_set;
      longint low;
      longint high;
      model_update(start, delay, gain, step, weight);
      next_set = peq_model::round_coefficients(weight, taps);
      read_register(UPDATE_COUNT, count_before);
      arm_switch();
      command(CMD_UPDATE);
      read_status(status);
      if (!status[UPDATING]) fail($sformatf("%s: UPDATING is clear right after the command, STATUS %h", what, status));
      wait_status_clear(32'h1 << UPDATING, 256 * taps + 1000, what, status);
      if (!status[UPDATE_DONE]) fail($sformatf("%s: UPDATE_DONE not set", what));
      expect_weights(weight, what);
      expect_active(next_set, what);
      read_register(UPDATE_COUNT, count_after);
      if (count_after[15:0] != count_before[15:0] + 16'd1) fail($sformatf("%s: UPDATE_COUNT went from %0d to %0d", what, count_before, count_after));
      read_register(UPDATE_START_TIME, begin_time);
      read_register(UPDATE_DONE_TIME, done_time);
      if (done_time - begin_time != 256 * taps - 1 + LOAD_DELAY) begin
        fail($sformatf("%s: the load came %0d cycles after the first read", what, done_time - begin_time));
      end
      write_register(STATUS, 32'h1 << UPDATE_DONE);
      wait_edges(24);
      resolve_switch(next_set, what, low, high);
      note_switch(low, high, done_time, what);
      $display("peq: %s: D %0d G %0d S %0d gives%s", what, delay, gain, step, set_text(next_set));
    endtask

    // Load a weight set through CMD.LOAD and check the switch
    static task load_weights(coef_set_t weight, string what);
      coef_set_t next_set;
      logic [31:0] done_time;
      longint low;
      longint high;
      write_weights(weight);
      expect_weights(weight, what);
      next_set = peq_model::round_coefficients(weight, taps);
      arm_switch();
      command(CMD_LOAD);
      expect_active(next_set, what);
      wait_edges(24);
      read_register(UPDATE_DONE_TIME, done_time);
      resolve_switch(next_set, what, low, high);
      note_switch(low, high, done_time, what);
    endtask

    // Latency figures

    static task measure_latency();
      longint impulse_edge [4];
      int latency [4];
      int pass_latency;
      plan_length = 96;
      for (int i = 0; i < plan_length; i++) begin
        plan_tx[i] = '0;
        plan_valid[i] = 1'b1;
        plan_fb[i] = '0;
      end
      for (int p = 0; p < 4; p++) plan_tx[10 + 16 * p][10 * p +: 10] = 10'(300 + 17 * p);
      plan_start = cycle + 4;
      for (int p = 0; p < 4; p++) impulse_edge[p] = plan_start + 10 + 16 * p;
      rp_marker_edge = plan_start + 20;
      rp_marker_armed = 1;
      tx_mode = TX_PLAN;
      wait_edges(110);
      rp_marker_armed = 0;

      for (int p = 0; p < 4; p++) begin
        latency[p] = -1;
        for (int d = 1; d <= 14 && latency[p] < 0; d++) begin
          if (peq_model::tx_sample({8'b0, record_out[slot(impulse_edge[p] + d)]}, p) != 0) latency[p] = d - 1;
        end
        $display("peq: an impulse on phase %0d leaves the filter %0d cycles after its port register", p, latency[p]);
      end
      for (int p = 1; p < 4; p++) begin
        if (latency[p] != latency[0]) fail($sformatf("filter latency differs between phase 0 (%0d) and phase %0d (%0d)", latency[0], p, latency[p]));
      end
      if (latency[0] != FIR_LATENCY) fail($sformatf("filter latency is %0d, not %0d", latency[0], FIR_LATENCY));

      // The pass-through counts from the cycle in which its input holds the value
      pass_latency = -1;
      for (int d = 1; d <= 8 && pass_latency < 0; d++) begin
        if (record_rp_out[slot(rp_marker_edge + d)] === RP_MARKER) pass_latency = d;
      end
      if (pass_latency != PASS_DELAY) fail($sformatf("pass-through latency is %0d cycles", pass_latency));

      $display("FIGURE fir_latency_cycles %0d", latency[0]);
      $display("FIGURE passthrough_latency_cycles %0d", pass_latency);
    endtask

    // Test: sustained workload in continuous mode

    static task test_workload();
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] control;
      logic [31:0] count;
      int loads;
      int seen_count;
      int starts;
      longint load_time [MAX_LOADS];
      longint start_time [MAX_LOADS];
      coef_set_t load_set [MAX_LOADS];
      longint switch_low [MAX_LOADS];
      longint switch_high [MAX_LOADS];
      coef_set_t initial_weight;
      coef_set_t final_weight;
      coef_set_t final_active;
      longint cont_issued;
      longint anchor;
      longint rise_edge;
      bit cont_cleared;
      bit refusals_done;
      int delay;
      int gain;
      int step;
      int settle;
      longint limit;

      rise_edge = reset_rise_edge;
      read_identity();
      measure_latency();

      // Loop settings
      delay = 30;
      gain = 1;
      step = 16;
      settle = 32;
      write_register(DELAY, 32'(delay));
      control = control_word(0, 0, gain, step, settle);
      write_register(CTRL, control);
      start_traffic(100);
      wait_edges(40);
      count_from = cycle + OUTPUT_DELAY + 1;
      valid_outputs = 0;
      read_weights(initial_weight);

      // Continuous adaptation
      $display("peq: workload: continuous mode starts");
      arm_switch();
      write_register(CTRL, control | 32'h1);
      cont_issued = apb_start;
      loads = 0;
      starts = 0;
      seen_count = 0;
      cont_cleared = 0;
      refusals_done = 0;
      limit = cycle + 256 * taps * (WORKLOAD_LOADS + 3) + 2000;
      forever begin
        read_register(UPDATE_START_TIME, data);
        if (data != 0 && (starts == 0 || data != start_time[starts - 1]) && starts < MAX_LOADS) begin
          start_time[starts] = data;
          starts++;
        end
        read_register(UPDATE_COUNT, count);
        if (count[15:0] != 16'(seen_count)) begin
          if (count[15:0] != 16'(seen_count + 1)) fail($sformatf("UPDATE_COUNT jumped from %0d to %0d", seen_count, count[15:0]));
          seen_count = int'(count[15:0]);
          loads++;
          read_register(UPDATE_DONE_TIME, data);
          load_time[loads] = data;
          read_active(load_set[loads]);
          wait_edges(16);
          resolve_switch(load_set[loads], $sformatf("continuous load %0d", loads), switch_low[loads], switch_high[loads]);
          note_switch(switch_low[loads], switch_high[loads], load_time[loads], $sformatf("continuous load %0d", loads));
          arm_switch();
          $display("peq: workload: load %0d at cycle %0d gives%s", loads, load_time[loads], set_text(load_set[loads]));
          if (loads >= MAX_LOADS - 1) break;
        end

        // Refused requests while the sequencer runs
        if (loads == 2 && !refusals_done) begin
          refusals_done = 1;
          write_refused(CTRL, control | 32'h3, "HOLD in continuous mode");
          write_refused(CTRL, control_word(1, 1, 2, 3, settle), "HOLD in continuous mode");
          write_refused(CMD, CMD_TRIGGER, "trigger in continuous mode");
          write_refused(CMD, CMD_SEARCH, "search in continuous mode");
          write_refused(CMD, CMD_UPDATE, "update in continuous mode");
          write_refused(CMD, CMD_LOAD, "load during an update");
          write_refused(DELAY, 32'(delay + 5), "DELAY during an update");
          write_refused(COEF + 12'h4, 32'h0000_1234, "COEF during an update");
          read_refused(TX_MEM + 12'h10, "capture memory while an update reads");
          expect_register(CTRL, control | 32'h1, "refused CTRL writes in continuous mode");
          expect_register(DELAY, 32'(delay), "refused DELAY write");
        end

        if (loads >= WORKLOAD_LOADS && !cont_cleared) begin
          write_register(CTRL, control);
          cont_cleared = 1;
          $display("peq: workload: continuous mode cleared after load %0d", loads);
        end
        if (cont_cleared) begin
          read_status(status);
          if ((status & BUSY_BITS) == 0) begin
            read_register(UPDATE_COUNT, count);
            if (count[15:0] == 16'(seen_count)) break;
          end
        end
        if (cycle > limit) begin
          fail("workload: continuous mode did not finish");
          break;
        end
      end
      if (check_mode == CHECK_DEFERRED) fail("workload: the filter output changed after the last load");
      check_mode = CHECK_FIXED;

      // Final state
      read_weights(final_weight);
      read_active(final_active);
      if (!same_set(final_active, load_set[loads])) fail("workload: ACTIVE changed after the last load");
      locate_capture(cont_issued, "workload read pair", anchor);
      read_status(status);
      $display("peq: workload: %0d loads, %0d update starts, CAPTURE_COUNT %0d", loads, starts, status[23:16]);

      // Cadence of updates
      if (loads < 3) fail($sformatf("workload: only %0d loads", loads));
      for (int k = 1; k < loads; k++) begin
        if (load_time[k + 1] - load_time[k] != 256 * taps) fail($sformatf("workload: loads %0d and %0d are %0d cycles apart", k, k + 1, load_time[k + 1] - load_time[k]));
      end
      for (int k = 1; k < starts; k++) begin
        if (start_time[k] - start_time[k - 1] != 256 * taps) fail($sformatf("workload: update starts %0d and %0d are %0d cycles apart", k - 1, k, start_time[k] - start_time[k - 1]));
      end
      if (starts != loads) fail($sformatf("workload: %0d update starts for %0d loads", starts, loads));
      for (int k = 1; k <= loads && k <= starts; k++) begin
        if (load_time[k] - start_time[k - 1] != 256 * taps - 1 + LOAD_DELAY) fail($sformatf("workload: update %0d loads %0d cycles after its first read", k, load_time[k] - start_time[k - 1]));
      end

      if (loads >= 3 && starts >= 1 && anchor >= 0) begin
        check_continuous_chain(initial_weight, delay, gain, step, settle, rise_edge, cont_issued,
                               anchor, loads, load_time, start_time, load_set, switch_low,
                               switch_high, final_weight);
      end

      if (loads >= 2) $display("FIGURE lms_cycles_per_tap %0d", (load_time[2] - load_time[1]) / taps);
      $display("FIGURE fir_samples_per_cycle %0.3f", 4.0 * real'(valid_outputs) / real'(cycle - count_from + 1));
    endtask

    // Find the capture windows of a continuous run and follow the weights through it.
    // Update k trains on capture k-1. Capture 0 starts with the CONT write, capture 1
    // with the first update's reads, and capture j >= 2 CTRL.SETTLE cycles after
    // load j-1. The offset between the time stamps and the bench's edges cannot
    // be seen at the ports, so it is searched in a small window, and the read
    // pair left at the end pins it for the later captures.
    static task check_continuous_chain(coef_set_t initial_weight, int delay, int gain, int step,
                                       int settle, longint rise_edge, longint cont_issued,
                                       longint anchor, int loads, longint load_time [MAX_LOADS],
                                       longint start_time [MAX_LOADS], coef_set_t load_set [MAX_LOADS],
                                       longint switch_low [MAX_LOADS], longint switch_high [MAX_LOADS],
                                       coef_set_t final_weight);
      int low;
      int high;
      int later_low;
      int later_high;
      int found;
      int found_first;
      int found_gap;
      int found_later;
      low = int'(rise_edge) - 4;
      high = int'(rise_edge) + 12;
      later_low = low;
      later_high = high;
      for (int i = 1; i <= loads; i++) begin
        longint offset;
        offset = anchor - load_time[i] - settle;
        if (offset >= low && offset <= high) begin
          later_low = int'(offset);
          later_high = int'(offset);
          $display("peq: workload: the read pair holds the capture after load %0d", i);
        end
      end
      found = 0;
      found_first = 0;
      found_gap = 0;
      found_later = 0;
      for (int first = low; first <= high; first++) begin
        for (int gap = 0; gap <= 3; gap++) begin
          coef_set_t weight;
          longint start_one;
          longint start_zero;
          start_one = start_time[0] + first;
          start_zero = start_one - 256 - gap;
          if (start_zero < cont_issued) continue;
          weight = initial_weight;
          model_update(start_zero, delay, gain, step, weight);
          if (!same_set(peq_model::round_coefficients(weight, taps), load_set[1])) continue;
          model_update(start_one, delay, gain, step, weight);
          if (!same_set(peq_model::round_coefficients(weight, taps), load_set[2])) continue;
          for (int later = later_low; later <= later_high; later++) begin
            coef_set_t chained;
            bit good;
            chained = weight;
            good = 1;
            for (int k = 3; k <= loads && good; k++) begin
              model_update(load_time[k - 2] + settle + later, delay, gain, step, chained);
              if (!same_set(peq_model::round_coefficients(chained, taps), load_set[k])) good = 0;
            end
            if (good && same_set(chained, final_weight)) begin
              if (found == 0) begin
                found_first = first;
                found_gap = gap;
                found_later = later;
              end
              found++;
            end
          end
        end
      end
      if (found == 0) begin
        fail($sformatf("workload: no capture alignment near the time stamps reproduces the %0d loads and the final COEF%s", loads, set_text(final_weight)));
        return;
      end
      $display("peq: workload: the model gives every load and the final COEF with capture 1 at UPDATE_START_TIME + %0d edges, capture 0 %0d words ahead of it, and later captures at UPDATE_DONE_TIME + SETTLE + %0d edges (%0d alignments fit)",
               found_first, 256 + found_gap, found_later, found);

      // Each capture from the third on sees only the set of the load before it
      for (int j = 2; j < loads; j++) begin
        longint start;
        start = load_time[j - 1] + settle + found_later;
        if (start < switch_high[j - 1]) fail($sformatf("workload: capture %0d starts at edge %0d, before load %0d reached the filter at word %0d", j, start, j - 1, switch_high[j - 1]));
        if (start + 256 > switch_low[j]) fail($sformatf("workload: capture %0d runs into load %0d", j, j));
      end
    endtask

    // Test: capture, search, update and load on known data in manual mode

    static task test_manual();
      logic [31:0] status;
      logic [47:0] tx_words [CAPTURE_WORDS];
      logic [47:0] fb_words [CAPTURE_WORDS];
      longint issued;
      longint start;
      int lag;
      coef_set_t weight;
      coef_set_t loaded;

      read_identity();
      start_traffic(90);
      wait_edges(64);

      // Capture
      $display("peq: manual: trigger");
      command(CMD_TRIGGER);
      issued = apb_start;
      wait_new_capture(8'd0, "manual capture", status);
      if (status[23:16] != 8'd1) fail($sformatf("manual: CAPTURE_COUNT is %0d after one capture", status[23:16]));
      if (!status[READ_PAIR]) fail("manual: READ_PAIR did not change with the first swap");

      // Read the whole capture back under HOLD
      $display("peq: manual: reading the capture back");
      write_register(CTRL, control_word(0, 1, 0, 0, 32));
      for (int n = 0; n < CAPTURE_WORDS; n++) begin
        read_capture_word(TX_MEM, n, tx_words[n]);
        read_capture_word(FB_MEM, n, fb_words[n]);
      end
      write_register(CTRL, CTRL_RESET);
      start = -1;
      for (longint e = cycle - 256; e >= issued; e--) begin
        if (recorded_tx_word(e) === tx_words[0] && recorded_fb_word(e) === fb_words[0]) start = e;
      end
      if (start < 0) begin
        fail("manual: the first capture word is no input word after the trigger");
        return;
      end
      for (int n = 0; n < CAPTURE_WORDS; n++) begin
        if (tx_words[n] !== recorded_tx_word(start + n)) fail($sformatf("manual: TX word %0d is %h, the input of edge %0d was %h", n, tx_words[n], start + n, recorded_tx_word(start + n)));
        if (fb_words[n] !== recorded_fb_word(start + n)) fail($sformatf("manual: FB word %0d is %h, the input of edge %0d was %h", n, fb_words[n], start + n, recorded_fb_word(start + n)));
      end
      $display("peq: manual: 256 words from edges %0d to %0d, trigger issued at edge %0d", start, start + 255, issued);

      // Search on the data read back
      run_search(start, "manual search", lag);

      // Update from the default weights
      weight = peq_model::default_weights();
      write_register(CTRL, control_word(0, 0, 1, 13, 32));
      run_update(start, lag, 1, 13, weight, "manual update");

      // Load a written set, with saturation in the rounding
      for (int k = 0; k < MAX_TAPS; k++) loaded[k] = 0;
      for (int k = 0; k < taps; k++) loaded[k] = test_range(-9000, 9000);
      loaded[0] = 32767;
      loaded[1] = -32768;
      loaded[2] = 127;
      loaded[3] = 128;
      loaded[4] = -129;
      load_weights(loaded, "manual load");
      expect_register(UPDATE_COUNT, 32'd1, "CMD.LOAD is not an update");

      // A second update on the same read pair starts from the loaded weights
      weight = loaded;
      write_register(CTRL, control_word(0, 0, 2, 9, 32));
      run_update(start, lag, 2, 9, weight, "manual second update");
    endtask

    // Test: resets

    static task expect_reset_values(string what);
      expect_register(CTRL, CTRL_RESET, what);
      expect_register(DELAY, 32'h0, what);
      expect_register(PEAK, 32'h0, what);
      expect_register(UPDATE_COUNT, 32'h0, what);
      expect_register(MEM_HIGH, 32'h0, what);
      expect_register(SEARCH_START_TIME, 32'h0, what);
      expect_register(SEARCH_DONE_TIME, 32'h0, what);
      expect_register(UPDATE_START_TIME, 32'h0, what);
      expect_register(UPDATE_DONE_TIME, 32'h0, what);
      expect_register(STATUS, 32'h0, what);
      expect_weights(peq_model::default_weights(), what);
      expect_active(peq_model::default_coefficients(), what);
    endtask

    // Access in the first pclk cycle after a reset ends. Behind a core reset the
    // bridge may still see the core in reset and refuse it. Otherwise it completes.
    static task first_access(bit core_was_reset, string what);
      logic [31:0] data;
      bit error;
      apb_access(1'b0, ID, '0, data, error);
      if (error && !core_was_reset) fail($sformatf("%s: the first access after the reset was refused", what));
      if (error && data !== '0) fail($sformatf("%s: the refused first access returned %h", what, data));
      if (!error && data[31:8] !== 24'h5045_01) fail($sformatf("%s: the first access read ID as %h", what, data));
    endtask

    // rst_n falls a given number of clk edges into a transfer
    static task core_reset_in_transfer(bit write, int offset, inout int refused, inout int completed);
      logic [31:0] data;
      bit error;
      bit done;
      longint psel_edge;
      string what;
      what = $sformatf("rst_n %0d edges into a %s", offset, write ? "write" : "read");
      done = 0;
      fork
        begin
          apb_access(write, write ? DELAY : ID, 32'h0000_002A, data, error);
          done = 1;
        end
        begin
          wait (apb_busy === 1'b1);
          @(posedge psel);
          psel_edge = cycle;
          while (cycle < psel_edge + offset) @(posedge clk);
          #(clk_period * 0.3);
          pulse_reset(1, 0, RESET_LENGTH);
          if (!done) begin
            repeat (3) @(posedge pclk);
            if (!done) fail($sformatf("%s: the transfer is still open after the reset", what));
          end
        end
      join
      if (error) refused++;
      else completed++;
      if (!write && error && data !== '0) fail($sformatf("%s: the refused read returned %h", what, data));
      if (!write && !error && data[31:8] !== 24'h5045_01) fail($sformatf("%s: the read of ID returned %h", what, data));
      first_access(1, what);
      settle_after_reset();
      expect_register(DELAY, 32'h0, $sformatf("%s, no late write", what));
    endtask

    // presetn falls a given number of clk edges into a transfer
    static task bridge_reset_in_transfer(bit write, int offset, inout int cut, inout int landed);
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit error;
      bit aborted;
      longint psel_edge;
      string what;
      what = $sformatf("presetn %0d edges into a %s", offset, write ? "write" : "read");
      old_value = 32'(test_range(-30000, 30000));
      new_value = 32'(test_range(-30000, 30000));
      write_register(COEF + 12'h4, old_value);
      fork
        begin
          apb_access(write, write ? COEF + 12'h4 : ID, new_value, data, error);
          aborted = last_aborted;
        end
        begin
          wait (apb_busy === 1'b1);
          @(posedge psel);
          psel_edge = cycle;
          while (cycle < psel_edge + offset) @(posedge clk);
          #(clk_period * 0.3);
          pulse_reset(0, 1, RESET_LENGTH);
        end
      join
      if (!aborted && error) fail($sformatf("%s: the transfer was refused", what));
      if (!aborted && !write && data[31:8] !== 24'h5045_01) fail($sformatf("%s: the read of ID returned %h", what, data));
      first_access(0, what);
      read_register(COEF + 12'h4, data);
      if (data !== old_value && !(write && data === new_value)) fail($sformatf("%s: COEF[1] is %h, neither %h nor %h", what, data, old_value, new_value));
      if (write && aborted) cut++;
      if (write && aborted && data === new_value && old_value !== new_value) landed++;
      expect_register(COEF + 12'h8, 32'h0000_0123, $sformatf("%s, no other effect", what));
      expect_register(DELAY, 32'h0000_0011, $sformatf("%s, no other effect", what));
    endtask

    static task test_resets();
      logic [31:0] status;
      logic [31:0] value;
      longint start;
      longint peak;
      bit overflow;
      int lag;
      int refused;
      int completed;
      int cut;
      int landed;

      read_identity();
      start_traffic(80);
      wait_edges(32);

      // Core reset alone while a search runs
      $display("peq: resets: rst_n during a search");
      write_register(CTRL, control_word(0, 0, 2, 7, 40));
      write_register(DELAY, 32'd17);
      write_register(COEF + 12'h4, 32'h0000_0123);
      trigger_capture("resets capture", start);
      command(CMD_SEARCH);
      wait_edges(300);
      pulse_reset(1, 0, RESET_LENGTH);
      first_access(1, "rst_n alone");
      settle_after_reset();
      read_register(CYCLE, value);
      if (value > 200) fail($sformatf("CYCLE is %0d soon after the reset", value));
      expect_reset_values("after rst_n");
      wait_edges(SEARCH_READS + 100);
      expect_register(DELAY, 32'h0, "no search result after rst_n");
      read_status(status);
      if (status[SEARCH_DONE] || status[READ_READY]) fail($sformatf("STATUS %h after rst_n", status));
      write_refused(CMD, CMD_SEARCH, "search after rst_n");
      write_refused(CMD, CMD_UPDATE, "update after rst_n");
      read_refused(TX_MEM, "capture memory after rst_n");

      // APB reset alone while a search runs
      $display("peq: resets: presetn during a search");
      write_register(DELAY, 32'd17);
      write_register(COEF + 12'h8, 32'h0000_0123);
      write_register(CTRL, control_word(0, 0, 1, 5, 50));
      trigger_capture("resets capture", start);
      command(CMD_SEARCH);
      wait_edges(200);
      fork
        pulse_reset(0, 1, RESET_LENGTH);
        begin
          @(posedge presetn);
          first_access(0, "presetn alone");
        end
      join
      model_search(start, lag, peak, overflow);
      wait_status_clear(32'h1 << SEARCHING, 3000, "search across presetn", status);
      expect_register(DELAY, 32'(lag), "search across presetn");
      expect_register(CTRL, control_word(0, 0, 1, 5, 50), "CTRL across presetn");
      expect_register(COEF + 12'h8, 32'h0000_0123, "COEF across presetn");

      // Both together, then overlapping
      $display("peq: resets: both together");
      fork
        pulse_reset(1, 1, RESET_LENGTH);
        begin
          @(posedge presetn);
          first_access(1, "both resets");
        end
      join
      settle_after_reset();
      expect_reset_values("after both resets");
      fork
        pulse_reset(1, 0, RESET_LENGTH + 60.0);
        begin
          #(37.0);
          pulse_reset(0, 1, RESET_LENGTH);
          first_access(1, "overlapping resets");
        end
      join
      settle_after_reset();
      expect_reset_values("after overlapping resets");

      // rst_n in every cycle of a write and of a read
      read_register(ID, value);
      $display("peq: resets: a transfer spans %0d clk edges from psel to its end; rst_n is swept over %0d",
               apb_end - apb_start, RESET_SWEEP);
      if (apb_end - apb_start >= RESET_SWEEP) fail("resets: the sweep does not cover a whole transfer");
      refused = 0;
      completed = 0;
      for (int offset = 0; offset < RESET_SWEEP; offset++) begin
        core_reset_in_transfer(1, offset, refused, completed);
        core_reset_in_transfer(0, offset, refused, completed);
      end
      $display("peq: resets: the rst_n sweep gave %0d refused and %0d completed transfers", refused, completed);

      // presetn in every cycle of a write and of a read
      $display("peq: resets: presetn swept across transfers");
      write_register(DELAY, 32'h0000_0011);
      write_register(COEF + 12'h8, 32'h0000_0123);
      cut = 0;
      landed = 0;
      for (int offset = 0; offset < RESET_SWEEP; offset++) begin
        bridge_reset_in_transfer(1, offset, cut, landed);
        bridge_reset_in_transfer(0, offset, cut, landed);
      end
      $display("peq: resets: presetn cut %0d writes, and %0d of them took effect", cut, landed);
    endtask

    // Test: requests that meet

    static task test_meeting();
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] control;
      longint start;
      longint issued;
      longint peak;
      bit overflow;
      int lag;
      coef_set_t weight;
      logic [11:0] unmapped [12];

      read_identity();
      start_traffic(95);
      wait_edges(32);

      // Search and update before any capture, and a known DELAY
      $display("peq: meeting: commands after reset");
      read_register(DELAY, value);
      if ($isunknown(value) || value != 0) fail($sformatf("DELAY after reset is %h", value));
      write_refused(CMD, CMD_SEARCH, "search before any capture");
      write_refused(CMD, CMD_UPDATE, "update before any capture");
      read_refused(TX_MEM + 12'h8, "read pair not ready");
      read_refused(FB_MEM + 12'h3FC, "read pair not ready");

      // Commands that are not one bit
      write_refused(CMD, 32'h0, "no command bit");
      write_refused(CMD, 32'h3, "two command bits");
      write_refused(CMD, 32'h6, "two command bits");
      write_refused(CMD, 32'hF, "four command bits");
      read_refused(CMD, "CMD is write-only");

      // Read-only registers and unmapped addresses
      $display("peq: meeting: refused accesses");
      write_refused(ID, 32'h1, "read-only");
      write_refused(PEAK, 32'h1, "read-only");
      write_refused(UPDATE_COUNT, 32'h1, "read-only");
      write_refused(MEM_HIGH, 32'h1, "read-only");
      write_refused(CYCLE, 32'h1, "read-only");
      write_refused(SEARCH_START_TIME, 32'h1, "read-only");
      write_refused(SEARCH_DONE_TIME, 32'h1, "read-only");
      write_refused(UPDATE_START_TIME, 32'h1, "read-only");
      write_refused(UPDATE_DONE_TIME, 32'h1, "read-only");
      write_refused(ACTIVE, 32'h1, "read-only");
      write_refused(ACTIVE + 12'(4 * (taps - 1)), 32'h1, "read-only");
      write_refused(TX_MEM, 32'h1, "read-only");
      write_refused(FB_MEM + 12'h3FC, 32'h1, "read-only");
      unmapped[0] = 12'h034;
      unmapped[1] = 12'h038;
      unmapped[2] = 12'h03C;
      unmapped[3] = COEF + 12'(4 * taps);
      unmapped[4] = 12'h07C;
      unmapped[5] = ACTIVE + 12'(4 * taps);
      unmapped[6] = 12'h0BC;
      unmapped[7] = 12'h0C0;
      unmapped[8] = 12'h100;
      unmapped[9] = 12'h3FC;
      unmapped[10] = 12'hC00;
      unmapped[11] = 12'hFFC;
      for (int i = 0; i < 12; i++) begin
        read_refused(unmapped[i], "unmapped");
        write_refused(unmapped[i], 32'hFFFF_FFFF, "unmapped");
      end
      expect_register(CTRL, CTRL_RESET, "after refused writes");
      expect_register(DELAY, 32'h0, "after refused writes");
      expect_weights(peq_model::default_weights(), "after refused writes");

      // Reserved bits
      write_register(CTRL, 32'hFF00_E0CC | control_word(0, 0, 2, 5, 40));
      expect_register(CTRL, control_word(0, 0, 2, 5, 40), "reserved CTRL bits");
      write_register(DELAY, 32'hFFFF_FFC5);
      expect_register(DELAY, 32'h5, "reserved DELAY bits");
      write_register(COEF + 12'h4, 32'hABCD_8001);
      expect_register(COEF + 12'h4, 32'hFFFF_8001, "COEF sign extension");
      write_register(COEF + 12'h8, 32'h1234_7FFF);
      expect_register(COEF + 12'h8, 32'h0000_7FFF, "COEF sign extension");
      write_register(COEF + 12'h4, 32'h0);
      write_register(COEF + 12'h8, 32'h0);
      write_register(STATUS, 32'hFFFF_FFFF);
      expect_register(STATUS, 32'h0, "W1C on a clear STATUS");

      // CTRL writes that are refused
      control = control_word(0, 0, 1, 6, 32);
      write_register(CTRL, control);
      write_refused(CTRL, control_word(0, 0, 3, 6, 32), "GAIN 3");
      write_refused(CTRL, control_word(1, 1, 1, 6, 32), "CONT and HOLD together");
      write_register(CTRL, control | 32'h2);
      write_refused(CTRL, control | 32'h3, "CONT while HOLD is set");
      write_refused(CTRL, control | 32'h1, "CONT in the write that clears HOLD");
      expect_register(CTRL, control | 32'h2, "refused CTRL writes");
      write_register(CTRL, control);

      // Commands right after a trigger
      $display("peq: meeting: commands during a capture");
      read_status(status);
      command(CMD_TRIGGER);
      issued = apb_start;
      write_refused(CMD, CMD_SEARCH, "search while a capture runs");
      write_refused(CMD, CMD_UPDATE, "update while a capture runs");
      write_refused(CTRL, control | 32'h1, "CONT while a capture runs");
      command(CMD_TRIGGER);
      read_status(value);
      if (value[CAPTURING] && !value[TRIG_DROPPED]) fail($sformatf("a trigger during a capture did not set TRIG_DROPPED, STATUS %h", value));
      wait_new_capture(status[23:16], "meeting capture", status);
      if (!status[TRIG_DROPPED]) fail($sformatf("TRIG_DROPPED is not set, STATUS %h", status));
      if (status[23:16] != 8'd1) fail($sformatf("CAPTURE_COUNT is %0d after one capture and a dropped trigger", status[23:16]));
      write_register(STATUS, 32'h1 << TRIG_DROPPED);
      read_status(status);
      if (status[TRIG_DROPPED]) fail("TRIG_DROPPED not cleared");
      locate_capture(issued, "meeting capture", start);

      // Requests during a search
      $display("peq: meeting: requests during a search");
      command(CMD_SEARCH);
      write_refused(CMD, CMD_SEARCH, "search during a search");
      write_refused(CMD, CMD_UPDATE, "update during a search");
      write_refused(CTRL, control | 32'h1, "CONT during a search");
      write_refused(DELAY, 32'h21, "DELAY during a search");
      read_refused(TX_MEM + 12'h20, "capture memory during a search");
      read_refused(FB_MEM + 12'h20, "capture memory during a search");
      write_register(COEF + 12'h4, 32'h0000_0100);
      write_register(COEF + 12'h4, 32'h0);
      model_search(start, lag, peak, overflow);
      wait_status_clear(32'h1 << SEARCHING, 3000, "meeting search", status);
      expect_register(DELAY, 32'(lag), "search with refused requests");
      write_register(STATUS, DONE_BITS);

      // Requests during an update
      $display("peq: meeting: requests during an update");
      weight = peq_model::default_weights();
      model_update(start, lag, 1, 6, weight);
      arm_switch();
      command(CMD_UPDATE);
      write_refused(CMD, CMD_UPDATE, "update during an update");
      write_refused(CMD, CMD_SEARCH, "search during an update");
      write_refused(CMD, CMD_LOAD, "load during an update");
      write_refused(COEF, 32'h0000_2000, "COEF during an update");
      write_refused(DELAY, 32'h3, "DELAY during an update");
      write_refused(CTRL, control | 32'h1, "CONT during an update");
      read_refused(TX_MEM, "capture memory during an update");
      wait_status_clear(32'h1 << UPDATING, 256 * taps + 1000, "meeting update", status);
      expect_weights(weight, "update with refused requests");
      expect_register(DELAY, 32'(lag), "update with refused requests");
      begin
        longint low;
        longint high;
        logic [31:0] done_time;
        read_register(UPDATE_DONE_TIME, done_time);
        wait_edges(16);
        resolve_switch(peq_model::round_coefficients(weight, taps), "meeting update", low, high);
        note_switch(low, high, done_time, "meeting update");
      end
      write_register(STATUS, DONE_BITS);

      meeting_hold_read();
      meeting_search_drain();
    endtask

    // A whole capture read under HOLD while the next capture ends
    static task meeting_hold_read();
      logic [31:0] status;
      logic [31:0] held;
      logic [47:0] tx_word;
      logic [47:0] fb_word;
      longint start;
      longint next_start;
      longint second_issued;
      $display("peq: meeting: a capture read under HOLD while the next capture ends");
      trigger_capture("HOLD capture", start);
      write_register(CTRL, control_word(0, 1, 1, 6, 32));
      read_status(held);
      command(CMD_TRIGGER);
      second_issued = apb_start;
      for (int n = 0; n < CAPTURE_WORDS; n++) begin
        read_capture_word(TX_MEM, n, tx_word);
        if (tx_word !== recorded_tx_word(start + n)) fail($sformatf("HOLD read: TX word %0d is %h, the capture had %h", n, tx_word, recorded_tx_word(start + n)));
        read_capture_word(FB_MEM, n, fb_word);
        if (fb_word !== recorded_fb_word(start + n)) fail($sformatf("HOLD read: FB word %0d is %h, the capture had %h", n, fb_word, recorded_fb_word(start + n)));
        if (n == 40) begin
          read_status(status);
          if (!status[SWAP_PENDING]) fail($sformatf("HOLD read: the second capture does not wait for its swap, STATUS %h", status));
          if (status[23:16] != held[23:16] || status[READ_PAIR] != held[READ_PAIR]) fail($sformatf("HOLD read: the capture count or read pair moved under HOLD, STATUS %h then %h", held, status));
        end
      end
      read_status(status);
      if (status[23:16] != held[23:16]) fail($sformatf("HOLD read: CAPTURE_COUNT went from %0d to %0d under HOLD", held[23:16], status[23:16]));
      write_refused(CMD, CMD_SEARCH, "search while a capture waits for its swap");
      write_register(CTRL, control_word(0, 0, 1, 6, 32));
      wait_new_capture(held[23:16], "HOLD release", status);
      if (status[23:16] != held[23:16] + 8'd1) fail($sformatf("HOLD read: CAPTURE_COUNT is %0d after the swap, it was %0d", status[23:16], held[23:16]));
      if (status[READ_PAIR] == held[READ_PAIR]) fail("HOLD read: READ_PAIR did not change after the release");
      locate_capture(second_issued, "capture after HOLD", next_start);
      $display("peq: meeting: 256 words read under HOLD, CAPTURE_COUNT %0d then %0d, the next capture from edge %0d", held[23:16], status[23:16], next_start);
    endtask

    // An update command or a DELAY write between a search's last read and its result
    static task meeting_search_drain();
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] count;
      logic [31:0] written;
      logic [31:0] begin_time;
      logic [31:0] done_time;
      longint start;
      longint issued;
      longint aim;
      longint peak;
      bit overflow;
      bit error;
      bit is_update;
      int lag;
      $display("peq: meeting: requests while a search drains");
      trigger_capture("drain capture", start);
      for (int attempt = 0; attempt < 6; attempt++) begin
        is_update = attempt >= 3;
        model_search(start, lag, peak, overflow);
        read_register(UPDATE_COUNT, count);
        command(CMD_SEARCH);
        issued = apb_start;
        aim = issued + SEARCH_READS + 2 + 4 * (attempt % 3);
        while (cycle < aim - 1) @(posedge clk);
        written = 32'(lag ^ 6'h2A);
        if (is_update) apb_access(1'b1, CMD, CMD_UPDATE, value, error);
        else apb_access(1'b1, DELAY, written, value, error);
        // Both requests cross the bridge alike, so their psel distance is their distance in the core
        $display("peq: meeting: %s reaches the core about %0d cycles after the search's last read, %s", is_update ? "an update" : "a DELAY write", apb_start - issued - SEARCH_READS, error ? "refused" : "accepted");
        if (!error && apb_end - issued < SEARCH_READS + SEARCH_DONE_DELAY) fail("drain: a request completed before the search wrote DELAY, and was not refused");
        wait_status_clear(32'h1 << SEARCHING, 3000, "drain search", status);
        read_register(SEARCH_START_TIME, begin_time);
        read_register(SEARCH_DONE_TIME, done_time);
        if (done_time - begin_time != SEARCH_READS - 1 + SEARCH_DONE_DELAY) fail($sformatf("drain: %0d cycles from the first read to DELAY", done_time - begin_time));
        if (is_update) begin
          if (!error) begin
            wait_status_clear(32'h1 << UPDATING, 256 * taps + 1000, "drain update", status);
          end else begin
            read_register(UPDATE_COUNT, value);
            if (value != count) fail("drain: a refused update ran");
            expect_register(DELAY, 32'(lag), "drain: the search result beside a refused update");
          end
        end else begin
          if (error) expect_register(DELAY, 32'(lag), "drain: refused DELAY write");
          else expect_register(DELAY, written, "drain: accepted DELAY write");
        end
        write_register(STATUS, DONE_BITS);
      end
    endtask

    // Test: triggers across the end of an update, and continuous mode over an old pair

    // Each active-bank load falls outside every capture: a load that meets a
    // running capture waits until the cycle after it ends, and a trigger that
    // meets a pending load (the update has made its last read) starts its capture
    // after the load. At the ports the bench sees the first captured word and the
    // first word of the new set, each a fixed pipeline offset from the capture
    // start and the load. Every delayed load therefore shows one distance from
    // capture start to switch, and no other capture may come closer than that
    // distance less 257 words without lying wholly ahead of the load.
    static task test_sweep();
      logic [31:0] status;
      logic [31:0] begin_time;
      logic [31:0] done_time;
      coef_set_t weight;
      longint start;
      longint next_start;
      longint issued;
      longint aim;
      longint near [SWEEP_POINTS];
      longint far [SWEEP_POINTS];
      bit delayed [SWEEP_POINTS];
      bit placed [SWEEP_POINTS];
      longint delayed_near;
      longint delayed_far;
      int unplaced;
      int late_captures;
      int first_late;
      int last_late;
      int delay;
      int offsets [SWEEP_POINTS];

      read_identity();
      start_traffic(95);
      wait_edges(32);
      $display("peq: sweep: triggers across the end of an update");
      trigger_capture("sweep capture", start);
      delay = 30;
      write_register(DELAY, 32'(delay));
      write_register(CTRL, control_word(0, 0, 1, 11, 32));
      weight = peq_model::default_weights();
      offsets[0] = -300;
      for (int i = 1; i < SWEEP_POINTS; i++) offsets[i] = i - 45;
      delayed_near = -1000000;
      delayed_far = 1000000;
      unplaced = 0;
      late_captures = 0;
      first_late = 0;
      last_late = 0;
      for (int i = 0; i < SWEEP_POINTS; i++) begin
        coef_set_t next_set;
        longint low;
        longint high;
        string what;
        what = $sformatf("trigger %0d edges from the load", offsets[i]);
        model_update(start, delay, 1, 11, weight);
        next_set = peq_model::round_coefficients(weight, taps);
        arm_switch();
        command(CMD_UPDATE);
        issued = apb_start;
        aim = issued + 256 * taps - 1 + LOAD_DELAY + offsets[i];
        while (cycle < aim) @(posedge clk);
        command(CMD_TRIGGER);
        status_seen = '0;
        wait_idle(256 * taps + 2000, what);
        wait_new_capture(8'(i + 1), what, status);
        read_register(UPDATE_START_TIME, begin_time);
        read_register(UPDATE_DONE_TIME, done_time);
        expect_weights(weight, what);
        expect_active(next_set, what);
        wait_edges(8);
        resolve_switch(next_set, what, low, high);
        locate_capture(issued, what, next_start);
        delayed[i] = done_time - begin_time != 256 * taps - 1 + LOAD_DELAY;
        placed[i] = high - low <= 16;
        near[i] = low - next_start;
        far[i] = high - next_start;
        if (!placed[i]) unplaced++;
        if (delayed[i] && done_time - begin_time > 256 * taps + 256) begin
          if (late_captures == 0) first_late = offsets[i];
          last_late = offsets[i];
          late_captures++;
        end
        if (done_time - begin_time > 256 * taps - 1 + LOAD_DELAY + 100 && !status_seen[LOAD_PENDING]) fail($sformatf("%s: the load waited %0d cycles and LOAD_PENDING was never seen", what, done_time - begin_time - (256 * taps - 1 + LOAD_DELAY)));
        if (!delayed[i] && status_seen[LOAD_PENDING]) fail($sformatf("%s: LOAD_PENDING was set for a load that did not wait", what));
        if (delayed[i] && placed[i]) begin
          if (near[i] > delayed_near) delayed_near = near[i];
          if (far[i] < delayed_far) delayed_far = far[i];
          if (delayed_near > delayed_far) fail($sformatf("%s: delayed loads switch at different distances from the capture start", what));
        end
        $display("peq: sweep: %s: load %0d cycles after the first read, %s, switch %0d..%0d words after the capture start", what, done_time - begin_time, delayed[i] ? "after the capture" : "before the capture", near[i], far[i]);
        write_register(STATUS, DONE_BITS);
        start = next_start;
      end
      if (delayed_near < -100000) fail("sweep: no load waited for a capture, so the order cannot be checked");
      if (unplaced > SWEEP_POINTS / 4) fail($sformatf("sweep: %0d switches could not be placed", unplaced));
      if (late_captures > 0) fail($sformatf("sweep: %0d triggers from %0d to %0d edges from the load started a capture after the update's last read, while its load was pending, and the load waited for the capture instead of going first", late_captures, first_late, last_late));
      for (int i = 0; i < SWEEP_POINTS; i++) begin
        if (placed[i] && !delayed[i] && far[i] < delayed_near && near[i] > delayed_far - 257) fail($sformatf("sweep: with the trigger %0d edges from the load the capture overlaps the load (switch %0d..%0d words after the capture start, a delayed load gives %0d..%0d)", offsets[i], near[i], far[i], delayed_near, delayed_far));
      end
      sweep_continuous_start();
    endtask

    // Continuous mode started while the read pair holds an old capture
    static task sweep_continuous_start();
      logic [31:0] status;
      logic [31:0] cycle_before;
      logic [31:0] first_start;
      logic [31:0] done_time;
      logic [31:0] control;
      coef_set_t active;
      longint low;
      longint high;
      longint limit;
      $display("peq: sweep: continuous mode over an old read pair");
      read_status(status);
      if (!status[READ_READY]) fail("continuous start: no old capture in the read pair");
      control = control_word(0, 0, 1, 12, 32);
      write_register(CTRL, control);
      read_register(CYCLE, cycle_before);
      arm_switch();
      write_register(CTRL, control | 32'h1);
      limit = cycle + 256 * taps + 2000;
      first_start = 0;
      forever begin
        read_status(status);
        if (status[UPDATING]) begin
          read_register(UPDATE_START_TIME, first_start);
          break;
        end
        if (cycle > limit) begin
          fail("continuous start: no update began");
          break;
        end
      end
      if (first_start < cycle_before + 256) fail($sformatf("continuous start: the first update read at cycle %0d, less than a capture after the CONT write (CYCLE %0d)", first_start, cycle_before));
      write_register(CTRL, control);
      wait_idle(256 * taps * 2 + 2000, "continuous start");
      read_active(active);
      read_register(UPDATE_DONE_TIME, done_time);
      wait_edges(8);
      resolve_switch(active, "continuous start", low, high);
      note_switch(low, high, done_time, "continuous start");
      $display("peq: sweep: the first continuous update read at cycle %0d, CONT written after cycle %0d", first_start, cycle_before);
    endtask

    // Test: extremes

    // A burst whose correlation is positive at the chosen lags and negative elsewhere
    static task plan_burst(logic [63:0] positive_lags, int invalid_lag, int amplitude);
      int samples [4];
      int sign_at [LAGS];
      int impulse;
      plan_length = 600;
      for (int i = 0; i < plan_length; i++) begin
        for (int p = 0; p < 4; p++) samples[p] = test_range(-2048, 2047);
        plan_fb[i] = peq_model::pack_fb(samples);
        for (int p = 0; p < 4; p++) samples[p] = test_range(-512, 511);
        plan_tx[i] = peq_model::pack_tx(samples);
        plan_valid[i] = 1'b0;
      end

      // Quiet feedback and valid transmit words around an impulse at word 300, sample 1
      impulse = 4 * 300 + 1;
      for (int i = 260; i < 320; i++) plan_fb[i] = '0;
      for (int l = 0; l < LAGS; l++) sign_at[l] = positive_lags[l] ? 1 : -1;
      for (int i = 280; i <= 300; i++) begin
        for (int p = 0; p < 4; p++) begin
          int lag;
          lag = impulse - (4 * i + p);
          if (lag >= 0 && lag < LAGS) samples[p] = (sign_at[lag] > 0) ? test_range(0, 511) : test_range(-512, -1);
          else samples[p] = test_range(-512, 511);
        end
        plan_tx[i] = peq_model::pack_tx(samples);
        plan_valid[i] = 1'b1;
      end
      if (invalid_lag >= 0) plan_valid[(impulse - invalid_lag) / 4] = 1'b0;
      for (int p = 0; p < 4; p++) samples[p] = 0;
      samples[1] = amplitude;
      plan_fb[300] = peq_model::pack_fb(samples);
    endtask

    static task extreme_search(logic [63:0] positive_lags, int invalid_lag, int amplitude, int want,
                               string what);
      longint start;
      int lag;
      plan_burst(positive_lags, invalid_lag, amplitude);
      plan_start = cycle + 2;
      tx_mode = TX_PLAN;
      fb_mode = FB_PLAN;
      wait_edges(100);
      trigger_capture(what, start);
      if (start > plan_start + 280 || start + 255 < plan_start + 302) fail($sformatf("%s: the capture at edge %0d misses the burst at edge %0d", what, start, plan_start + 300));
      run_search(start, what, lag);
      if (lag != want) fail($sformatf("%s: the burst was built for lag %0d, the model gives %0d", what, want, lag));
      while (cycle < plan_start + plan_length) @(posedge clk);
    endtask

    // A capture of constant words, then an update on it
    static task extreme_update(int tx_value, int fb_value, int delay, int gain, int step,
                               inout coef_set_t weight, input string what);
      int samples [4];
      longint start;
      for (int p = 0; p < 4; p++) samples[p] = tx_value;
      tx_constant = peq_model::pack_tx(samples);
      for (int p = 0; p < 4; p++) samples[p] = fb_value;
      fb_constant = peq_model::pack_fb(samples);
      tx_mode = TX_CONSTANT;
      fb_mode = FB_CONSTANT;
      wait_edges(20);
      trigger_capture(what, start);
      write_register(DELAY, 32'(delay));
      write_register(CTRL, control_word(0, 0, gain, step, 32));
      run_update(start, delay, gain, step, weight, what);
    endtask

    static task test_extremes();
      coef_set_t weight;
      coef_set_t written;
      longint start;

      read_identity();

      // Full-scale coefficients and samples, the sum saturating both ways
      $display("peq: extremes: full-scale filter");
      tx_extremes = 1;
      tx_amplitude = 512;
      valid_percent = 97;
      tx_mode = TX_RANDOM;
      fb_mode = FB_RANDOM;
      for (int k = 0; k < MAX_TAPS; k++) written[k] = 0;
      for (int k = 0; k < taps; k++) written[k] = 16'sh7F00;
      load_weights(written, "all coefficients 127");
      wait_edges(200);
      for (int k = 0; k < taps; k++) written[k] = -32768;
      load_weights(written, "all coefficients -128");
      wait_edges(200);
      for (int k = 0; k < taps; k++) written[k] = (k % 2 == 0) ? 32767 : -32768;
      load_weights(written, "alternating full-scale coefficients");
      wait_edges(200);
      for (int k = 0; k < taps; k++) written[k] = test_range(-32768, 32767);
      load_weights(written, "random coefficients");
      wait_edges(200);
      if (saturated_high == 0 || saturated_low == 0) fail($sformatf("extremes: the outputs saturated %0d times high and %0d low", saturated_high, saturated_low));
      $display("peq: extremes: %0d samples saturated high and %0d low", saturated_high, saturated_low);

      // Peak at lag 0, at lag 63, ties, and a zero sign
      $display("peq: extremes: search peaks");
      extreme_search(64'h1, -1, 2047, 0, "peak at lag 0");
      extreme_search(64'h1 << 63, -1, 2047, 63, "peak at lag 63");
      extreme_search((64'h1 << 17) | (64'h1 << 40), -1, 2047, 17, "tie between lags 17 and 40");
      extreme_search(64'h0, 22, 1500, 22, "zero sign from an invalid word");
      extreme_search(64'h1E0, -1, -2048, 0, "negative feedback impulse");

      // Update extremes
      $display("peq: extremes: updates");
      weight = peq_model::default_weights();
      write_weights(weight);
      extreme_update(-512, 2047, 0, 2, 31, weight, "STEP 31 on full-scale data");
      extreme_update(-512, 2047, 0, 2, 0, weight, "STEP 0, weights saturate high");
      extreme_update(511, 2047, 63, 0, 0, weight, "GAIN 0, weights saturate low");
      start_traffic(90);
      tx_amplitude = 512;
      wait_edges(20);
      trigger_capture("GAIN 2 on random data", start);
      write_register(DELAY, 32'd45);
      write_register(CTRL, control_word(0, 0, 2, 19, 32));
      run_update(start, 45, 2, 19, weight, "GAIN 2 on random data");
      write_register(CTRL, control_word(0, 0, 0, 1, 32));
      run_update(start, 45, 0, 1, weight, "GAIN 0, STEP 1 on random data");
    endtask


    static task run(string name);
      initial_reset();
      $display("peq: clk %0.3f ns from %0.3f ns, pclk %0.1f ns from %0.3f ns", clk_period,
               clk_start, PCLK_PERIOD, pclk_start);
      case (name)
        "workload": test_workload();
        "manual": test_manual();
        "resets": test_resets();
        "meeting": test_meeting();
        "sweep": test_sweep();
        "extremes": test_extremes();
        default: fail($sformatf("unknown test %s", name));
      endcase
      if (switch_events > 0) begin
        $display("peq: %0d loads switch the filter output at UPDATE_DONE_TIME + %0d..%0d words",
                 switch_events, switch_offset_low, switch_offset_high);
      end
    endtask

  endclass

  // Main

  initial begin
    tx_in_data = '0;
    tx_in_valid = 1'b0;
    fb_in_data = '0;
    rp_in_data = '0;
    rp_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    presetn = 1'b1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stimulus_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    test_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    $display("peq: test %s, seed %0d", test_name, seed);
    peq_bench::run(test_name);
    peq_report::finish();
  end

  // Watchdog
  initial begin
    longint limit;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    case (name)
      "workload": limit = 60000;
      "manual": limit = 60000;
      "resets": limit = 80000;
      "meeting": limit = 150000;
      "sweep": limit = 250000;
      "extremes": limit = 100000;
      default: limit = 1000;
    endcase
    wait (cycle >= limit);
    peq_report::fail($sformatf("watchdog: %s still running after %0d clk edges", name, limit));
    peq_report::finish();
  end

endmodule
