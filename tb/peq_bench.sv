// Hanoi-PEQ testbench body

`timescale 1ns / 1ps

module peq_bench #(
  parameter int FB_BITS = 12
) (
  output logic clk,
  output logic rst_n,
  output logic pclk,
  output logic presetn,
  output logic [39:0] tx_in_data,
  output logic tx_in_valid,
  output logic [4 * FB_BITS - 1:0] fb_in_data,
  input  logic [39:0] tx_out_data,
  input  logic tx_out_valid,
  output logic [95:0] rp_in_data,
  output logic rp_in_valid,
  input  logic [95:0] rp_out_data,
  input  logic rp_out_valid,
  output logic psel,
  output logic penable,
  output logic pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic pready,
  input  logic pslverr,
  output logic scan_en,
  output logic test_mode,
  output logic [8:0] scan_in,
  input  logic [8:0] scan_out
);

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

  // A clipped word sampled at edge e sets CLIPPED at edge e+4, the edge before
  // it reaches tx_out_data
  localparam int SET_DELAY = FIR_LATENCY - 1;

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

  // Feedback width and what follows from it
  localparam int FB_WORD_BITS = 4 * FB_BITS;
  localparam int FB_LOW = -(1 << (FB_BITS - 1));
  localparam int FB_HIGH = (1 << (FB_BITS - 1)) - 1;
  localparam int GAIN_MAX = FB_BITS - 10;
  localparam int GAIN_WIDTH = (FB_BITS > 12) ? 3 : 2;
  localparam int MEM_HIGH_FB_BITS = FB_WORD_BITS - 32;
  localparam logic [23:0] ID_HIGH = (FB_BITS > 12) ? 24'h5045_14 : 24'h5045_02;

  // The 14-bit ADC reads the same feedback four times larger, so the tests
  // scale it and raise GAIN and STEP by two to keep the loop gain of peq
  localparam int WIDTH_SHIFT = FB_BITS - 12;
  localparam int FB_SCALE = 1 << WIDTH_SHIFT;

  // CTRL bits that are reserved, bit 6 among them while GAIN has two bits
  localparam logic [31:0] CTRL_RESERVED = (FB_BITS > 12) ? 32'hFF00_E08C : 32'hFF00_E0CC;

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
  localparam int CLIPPED = 11;
  localparam logic [31:0] BUSY_BITS = (32'h1 << CAPTURING) | (32'h1 << SWAP_PENDING) | (32'h1 << SEARCHING) |
                                      (32'h1 << UPDATING) | (32'h1 << LOAD_PENDING);
  localparam logic [31:0] DONE_BITS = (32'h1 << TRIG_DROPPED) | (32'h1 << SEARCH_DONE) | (32'h1 << UPDATE_DONE);

  // Edges of clk so far, which name every word by the edge that sampled it
  longint cycle = 0;

  // APB master
  logic apb_request = 1'b0;
  logic apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic apb_request_keep = 1'b0;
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
    .request_keep(apb_request_keep),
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
  bit identity_read = 0;
  int identity_reads = 0;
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

  // Whether a core reset was seen, and the edge at which rst_n last rose
  bit reset_seen = 0;
  longint reset_rise_edge = 0;

  tx_mode_t tx_mode = TX_QUIET;
  fb_mode_t fb_mode = FB_RANDOM;
  int tx_amplitude = 512;
  int valid_percent = 100;
  bit tx_extremes = 0;
  logic [39:0] tx_constant = '0;
  logic [63:0] fb_constant = '0;
  int loopback_noise = 16;
  longint plan_start = 0;
  int plan_length = 0;
  logic [39:0] plan_tx [PLAN_SIZE];
  logic plan_valid [PLAN_SIZE];
  logic [63:0] plan_fb [PLAN_SIZE];
  bit rp_marker_armed = 0;
  longint rp_marker_edge = 0;
  int output_history [8];
  logic [39:0] next_tx_data;
  logic next_tx_valid;
  logic [63:0] next_fb_data;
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

  function automatic int random_fb_sample();
    int choice;
    if (tx_extremes) begin
      choice = stimulus_range(0, 3);
      if (choice == 0) return FB_LOW;
      if (choice == 1) return FB_HIGH;
    end
    return stimulus_range(FB_LOW, FB_HIGH);
  endfunction

  // Feedback through a short channel from the filter output just seen
  function automatic logic [63:0] loopback_word();
    int samples [4];
    for (int p = 0; p < 4; p++) begin
      output_history[p] = output_history[p + 4];
      if ($isunknown(tx_out_data)) output_history[p + 4] = 0;
      else output_history[p + 4] = peq_model::tx_sample(64'(tx_out_data), p);
    end
    for (int p = 0; p < 4; p++) begin
      longint value;
      value = 3 * output_history[p + 2] - (output_history[p + 1] >>> 1);
      value += stimulus_range(-loopback_noise, loopback_noise - 1);
      samples[p] = int'(peq_model::saturate(value * FB_SCALE, FB_BITS));
    end
    return peq_model::pack_fb(samples, FB_BITS);
  endfunction

  // Choose the inputs that the ports sample at edge e+1
  function automatic void drive_inputs(longint e);
    longint next;
    int samples [4];
    logic [39:0] data;
    logic valid;
    logic [63:0] feedback;
    logic [95:0] return_data;
    bit near_reset;
    bit offer;
    next = e + 1;

    // Offer valid words through a core reset and in the edges after it, so
    // that the bench sees which of them the core takes. In test mode the
    // release reaches the flops through a multiplexer alone, which a simulator
    // may settle only at the next clock edge, so the word offered at that edge
    // is left invalid.
    near_reset = reset_seen && (!rst_n || next <= reset_rise_edge + 4);
    offer = near_reset && (rst_n || !test_mode);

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
    if (near_reset && tx_mode == TX_RANDOM) valid = offer;

    feedback = loopback_word();
    case (fb_mode)
      FB_RANDOM: begin
        for (int p = 0; p < 4; p++) samples[p] = random_fb_sample();
        feedback = peq_model::pack_fb(samples, FB_BITS);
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
    next_rp_valid = near_reset ? offer : stimulus_range(0, 3) != 0;
  endfunction

  // Records, indexed by the edge at which a port sampled or the bench observed

  logic [39:0] record_tx [RECORD_SIZE];
  logic record_valid [RECORD_SIZE];
  logic [63:0] record_fb [RECORD_SIZE];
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

  // The reset synchronizer keeps the core in reset for two clk edges after
  // rst_n rises, or for none in test mode, so the first word it takes is
  // sampled at this edge
  longint accept_edge = 0;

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

  function automatic void word_history(longint word, output word_history_t history);
    for (int back = 0; back < 4; back++) begin
      longint source;
      source = word - back;
      if (source < 1 || (word > flush_edge && source <= flush_edge)) history[back] = '0;
      else history[back] = record_valid[slot(source)] ? record_tx[slot(source)] : '0;
    end
  endfunction

  function automatic logic [39:0] expected_word(longint word, coef_set_t set);
    word_history_t history;
    if (flushed(word, OUTPUT_DELAY)) return '0;
    word_history(word, history);
    return peq_model::filter_word(history, set, taps);
  endfunction

  function automatic logic [3:0] expected_clipped(longint word, coef_set_t set);
    word_history_t history;
    if (flushed(word, OUTPUT_DELAY)) return '0;
    word_history(word, history);
    return peq_model::clipped_samples(history, set, taps);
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
      if (peq_model::tx_sample(64'(tx_out_data), p) == 511) saturated_high++;
      if (peq_model::tx_sample(64'(tx_out_data), p) == -512) saturated_low++;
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

  // CLIPPED

  // A clipped valid word on tx_out_data from edge n sets CLIPPED at edge n - 1,
  // and the monitor sees that word one edge later, so it records set edge e - 2
  // at edge e. A set is sure, or only possible where the bench cannot tell:
  // during a switch to a set that it does not know yet, and for the two words
  // that a core reset cuts off at the port. The arrays hold running totals up
  // to each set edge.
  longint clip_sure_total = 0;
  longint clip_possible_total = 0;
  longint clip_sure_upto [RECORD_SIZE];
  longint clip_possible_upto [RECORD_SIZE];
  longint clip_newest = -1;
  bit switch_set_known = 0;
  coef_set_t switch_set;

  // The last clear. It executes after edge clear_low and at or before edge
  // clear_high + 1, so a set at or before clear_low is gone, one after
  // clear_high stays (a set in the cycle of the clear wins), and one in between
  // may go either way.
  longint clear_low = 0;
  longint clear_high = 0;

  // STATUS reads wait until every set edge up to their end is recorded
  localparam int PENDING_READS = 4;
  int pending_reads = 0;
  longint pending_start [PENDING_READS];
  longint pending_end [PENDING_READS];
  longint pending_low [PENDING_READS];
  longint pending_high [PENDING_READS];
  logic [31:0] pending_value [PENDING_READS];
  longint clip_reads = 0;
  longint clip_reads_one = 0;
  longint clip_reads_zero = 0;

  function automatic void record_clip(longint e);
    longint word;
    bit sure;
    bit possible;
    word = e - OUTPUT_DELAY;
    sure = 0;
    possible = 0;
    if (reset_seen && (e == flush_edge + 1 || e == flush_edge + 2)) begin
      possible = word >= 1 && record_valid[slot(word)];
    end else if (expected_valid(word)) begin
      sure = |expected_clipped(word, current_set);
      if (check_mode != CHECK_FIXED && (!switch_set_known || sure != |expected_clipped(word, switch_set))) begin
        possible = 1;
        sure = 0;
      end
    end
    if (e - 2 < 0) return;
    if (sure) clip_sure_total++;
    if (sure || possible) clip_possible_total++;
    clip_sure_upto[slot(e - 2)] = clip_sure_total;
    clip_possible_upto[slot(e - 2)] = clip_possible_total;
    clip_newest = e - 2;
  endfunction

  // Running total up to a set edge, or -1 once the record has lost it
  function automatic longint clip_total(bit sure, longint set_edge);
    if (set_edge < 0) return 0;
    if (set_edge > clip_newest || set_edge <= clip_newest - RECORD_SIZE + 16) return -1;
    return sure ? clip_sure_upto[slot(set_edge)] : clip_possible_upto[slot(set_edge)];
  endfunction

  function automatic longint first_sure_set(longint after, longint through);
    for (longint set_edge = after + 1; set_edge <= through; set_edge++) begin
      if (clip_total(1, set_edge) > clip_total(1, set_edge - 1)) return set_edge;
    end
    return -1;
  endfunction

  // A read that starts after a sure set must return 1, and one that ends at
  // or before every possible set must return 0
  function automatic void check_clip_read(int index);
    longint start;
    longint finish;
    longint low_total;
    bit must;
    bit may;
    start = pending_start[index];
    finish = pending_end[index];
    must = 0;
    may = 1;
    if (start > pending_high[index] && clip_total(1, pending_high[index]) >= 0) begin
      must = clip_total(1, start) > clip_total(1, pending_high[index]);
    end
    low_total = clip_total(0, pending_low[index]);
    if (low_total >= 0) may = clip_total(0, finish) > low_total;
    clip_reads++;
    if (must) clip_reads_one++;
    if (!may) clip_reads_zero++;
    if (must && pending_value[index][CLIPPED] !== 1'b1) begin
      peq_report::fail($sformatf("a STATUS read from edge %0d to %0d returned %h, but a clipped word set CLIPPED at edge %0d, after the clear that ended at edge %0d",
                                 start, finish, pending_value[index], first_sure_set(pending_high[index], start), pending_high[index]));
    end
    if (!may && pending_value[index][CLIPPED] !== 1'b0) begin
      peq_report::fail($sformatf("a STATUS read from edge %0d to %0d returned %h, but no valid word clipped between the clear after edge %0d and the end of the read",
                                 start, finish, pending_value[index], pending_low[index]));
    end
  endfunction

  function automatic void check_clip_reads(longint e);
    int kept;
    kept = 0;
    for (int i = 0; i < pending_reads; i++) begin
      if (pending_end[i] <= e - 2) begin
        check_clip_read(i);
      end else begin
        pending_start[kept] = pending_start[i];
        pending_end[kept] = pending_end[i];
        pending_low[kept] = pending_low[i];
        pending_high[kept] = pending_high[i];
        pending_value[kept] = pending_value[i];
        kept++;
      end
    end
    pending_reads = kept;
  endfunction

  // Monitor and driver

  always @(posedge clk) begin : monitor
    longint e;
    int index;
    e = cycle + 1;
    index = slot(e);
    record_tx[index] = tx_in_data;
    record_valid[index] = tx_in_valid && rst_n && e >= accept_edge;
    record_fb[index] = 64'(fb_in_data);
    record_rp[index] = rp_in_data;
    record_rp_valid[index] = rp_in_valid && rst_n && e >= accept_edge;
    record_clip(e);
    check_clip_reads(e);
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
    fb_in_data <= next_fb_data[FB_WORD_BITS - 1:0];
    rp_in_data <= next_rp_data;
    rp_in_valid <= next_rp_valid;
    cycle <= e;
  end

  always @(negedge rst_n) begin
    flush_edge = cycle;
    current_set = peq_model::default_coefficients();
    check_mode = CHECK_FIXED;
    switch_set_known = 0;
    clear_low = cycle;
    clear_high = cycle;
    reset_seen = 1;
  end

  always @(posedge rst_n) begin
    reset_rise_edge = cycle;
    accept_edge = cycle + (test_mode ? 1 : 3);
  end

  // Check that the bridge completes nothing while it is in reset, which lasts
  // while presetn is low and for two pclk edges after it rises
  int bridge_edges = 1000;

  always @(posedge pclk) begin : bridge_monitor
    if (presetn === 1'b0) begin
      if (pready !== 1'b0) peq_report::fail("pready is high while presetn is low");
      bridge_edges = 0;
    end else begin
      if (bridge_edges < 2 && !test_mode && pready !== 1'b0) begin
        peq_report::fail($sformatf("pready is high at pclk edge %0d after presetn rose", bridge_edges + 1));
      end
      if (bridge_edges < 1000) bridge_edges++;
    end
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

  // Transfer slots: pclk edges that a transfer spans and that pass before a
  // slot, plan words kept ahead of one, and phase band and clearance in ns
  localparam int SLOT_EDGES = 9;
  localparam int SLOT_SETTLE = 4;
  localparam int SLOT_PLAN = 1200;
  localparam real SLOT_BAND = 0.1;
  localparam real SLOT_MARGIN = 0.3;

  int background_amplitude = 512;
  int background_percent = 0;
  int clip_timing_checks = 0;
  int fb_top_seen = 0;
  longint clear_window_edges = 0;
  longint case_edge = 0;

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

    static function logic [63:0] recorded_tx_word(longint e);
      if (e < 1) return '0;
      return peq_model::capture_tx_word(record_tx[slot(e)], record_valid[slot(e)]);
    endfunction

    static function logic [63:0] recorded_fb_word(longint e);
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
    static task model_search(longint start, output int lag, output longint peak, output bit saturated);
      correlation_t correlation;
      peq_model::delay_search(recorded_tx_capture(start), recorded_fb_capture(start), lag, peak,
                              correlation, saturated, FB_BITS);
    endtask

    static task model_update(longint start, int delay, int gain, int step, inout coef_set_t weight);
      gradient_t gradient;
      peq_model::lms_update(recorded_tx_capture(start), recorded_fb_capture(start), delay, gain,
                            step, taps, weight, gradient, FB_BITS);
    endtask

    // Coefficient switches

    // The next load may switch the filter to a set that is not known yet
    static function void arm_switch();
      if (check_mode == CHECK_FIXED) begin
        check_mode = CHECK_ARMED;
        arm_word = last_word + 1;
      end
    endfunction

    // The same for a set that the model has given, which lets the CLIPPED
    // check keep the words that clip alike under both sets
    static function void arm_switch_to(coef_set_t set);
      arm_switch();
      switch_set = set;
      switch_set_known = 1;
    endfunction

    // Check every word since the switch was armed against the old and the new set.
    // Each word must match one of them, with no old word after a new one, and the
    // switch must be done by the last word seen.
    static task resolve_switch(coef_set_t new_set, string what, output longint low,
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
        new_word = expected_word(word, new_set);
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
      current_set = new_set;
      check_mode = CHECK_FIXED;
      switch_set_known = 0;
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

    static function string transfer_kind(bit write);
      if (write) return "write";
      return "read";
    endfunction

    // Check every ID read that completes, against the version of this
    // configuration and the TAPS read first
    static function void check_identity(logic [31:0] id, bit error);
      if (error || last_aborted || apb_timed_out || apb_unknown) return;
      identity_reads++;
      if (id[31:8] !== ID_HIGH) begin
        fail($sformatf("ID is %h, expected %h for %0d-bit feedback", id, {ID_HIGH, 8'(taps)}, FB_BITS));
      end else if (identity_read && id[7:0] !== 8'(taps)) begin
        fail($sformatf("ID is %h, TAPS was %0d", id, taps));
      end
    endfunction

    // Queue a STATUS read for the CLIPPED check, or note a write that clears it.
    // A write that presetn cut may or may not have taken effect.
    static function void note_status(bit write, logic [31:0] data, logic [31:0] read_data, bit error,
                                     longint low, longint high);
      if (error || apb_timed_out || apb_unknown) return;
      if (write) begin
        if (!data[CLIPPED]) return;
        if (!last_aborted) clear_low = apb_start;
        if (apb_end > clear_high) clear_high = apb_end;
        return;
      end
      if (last_aborted) return;
      if (pending_reads >= PENDING_READS) begin
        fail("too many STATUS reads wait for the CLIPPED check");
        return;
      end
      pending_start[pending_reads] = apb_start;
      pending_end[pending_reads] = apb_end;
      pending_low[pending_reads] = low;
      pending_high[pending_reads] = high;
      pending_value[pending_reads] = read_data;
      pending_reads++;
    endfunction

    static task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, output bit error);
      longint low;
      longint high;
      wait (apb_request === 1'b0 && apb_response === 1'b0);
      low = clear_low;
      high = clear_high;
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
      if (apb_timed_out) fail($sformatf("APB %s of %s hangs", transfer_kind(write), register_name(address)));
      if (apb_unknown) fail($sformatf("APB response to %s is unknown", register_name(address)));
      if (address == STATUS) note_status(write, data, read_data, error, low, high);
      if (address == ID && !write) check_identity(read_data, error);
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
      taps = int'(id[7:0]);
      if (taps < 6 || taps > MAX_TAPS) begin
        fail($sformatf("TAPS %0d is outside 6 to 10", taps));
        taps = 8;
      end
      identity_read = 1;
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
      value[4 +: GAIN_WIDTH] = GAIN_WIDTH'(gain);
      value[12:8] = 5'(step);
      value[23:16] = 8'(settle);
      return value;
    endfunction

    // Read one whole capture word through a window and MEM_HIGH
    // MEM_HIGH holds bits 47:32 of a TX word and bits 4 x FB_BITS - 1 to 32 of
    // an FB word, and reads 0 above them.
    static task read_capture_word(logic [11:0] window, int index, output logic [63:0] word);
      logic [31:0] low;
      logic [31:0] high;
      int high_bits;
      high_bits = (window == FB_MEM) ? MEM_HIGH_FB_BITS : 16;
      read_register(window + 12'(4 * index), low);
      read_register(MEM_HIGH, high);
      if ((high >> high_bits) !== '0) fail($sformatf("MEM_HIGH is %h after %s, bits 31:%0d not zero", high, register_name(window + 12'(4 * index)), high_bits));
      word = {high, low};
      if (window == FB_MEM && high[high_bits - 1 -: 8] != 0) fb_top_seen++;
    endtask

    // Find the edge at which the read pair's first word was sampled. Where the
    // data repeats, the earliest edge after the trigger is taken.
    static task locate_capture(longint earliest, string what, output longint start);
      logic [63:0] tx_first;
      logic [63:0] fb_first;
      logic [63:0] tx_last;
      logic [63:0] fb_last;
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
      bit saturated;
      model_search(start, lag, peak, saturated);
      if (saturated) $display("peq: %s: R[0] saturates", what);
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
      arm_switch_to(next_set);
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
      arm_switch_to(next_set);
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
          if (peq_model::tx_sample(64'(record_out[slot(impulse_edge[p] + d)]), p) != 0) latency[p] = d - 1;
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
      gain = 1 + WIDTH_SHIFT;
      step = 16 + WIDTH_SHIFT;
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
      logic [63:0] tx_words [CAPTURE_WORDS];
      logic [63:0] fb_words [CAPTURE_WORDS];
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
      if (fb_top_seen == 0) fail($sformatf("manual: MEM_HIGH never held a nonzero top byte of an FB word (bits %0d:%0d)", FB_WORD_BITS - 1, FB_WORD_BITS - 8));
      $display("peq: manual: 256 words from edges %0d to %0d, trigger issued at edge %0d", start, start + 255, issued);

      // Search on the data read back
      run_search(start, "manual search", lag);

      // Update from the default weights
      weight = peq_model::default_weights();
      write_register(CTRL, control_word(0, 0, 1 + WIDTH_SHIFT, 13 + WIDTH_SHIFT, 32));
      run_update(start, lag, 1 + WIDTH_SHIFT, 13 + WIDTH_SHIFT, weight, "manual update");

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
      write_register(CTRL, control_word(0, 0, GAIN_MAX, 9 + WIDTH_SHIFT, 32));
      run_update(start, lag, GAIN_MAX, 9 + WIDTH_SHIFT, weight, "manual second update");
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
      if (!error && data[31:8] !== ID_HIGH) fail($sformatf("%s: the first access read ID as %h", what, data));
    endtask

    // Put the core into a random state ahead of a reset. Settings and weights
    // change, and a capture, a search or an update may still run, with a
    // dropped trigger or a window read behind it.
    static task random_start_state();
      int choice;
      choice = test_range(0, 4);
      write_register(CTRL, control_word(0, choice == 0 ? test_range(0, 1) : 0, test_range(0, GAIN_MAX),
                                        test_range(0, 31), test_range(0, 255)));
      write_register(DELAY, 32'(test_range(1, 63)));
      write_register(COEF + 12'(4 * test_range(0, taps - 1)), 32'(test_range(-32768, 32767)));
      if (choice == 0) return;
      command(CMD_TRIGGER);
      if (choice == 1) begin
        command(CMD_TRIGGER);
        return;
      end
      wait_edges(300);
      case (choice)
        2: command(CMD_SEARCH);
        3: command(CMD_UPDATE);
        default: begin
          logic [31:0] data;
          read_register(FB_MEM + 12'(4 * test_range(0, 255)), data);
          command(CMD_TRIGGER);
        end
      endcase
    endtask

    // Check that CYCLE counts from the end of the last core reset
    static task expect_cycle_since_reset(string what);
      logic [31:0] value;
      read_register(CYCLE, value);
      if (longint'(value) > cycle - reset_rise_edge || longint'(value) + 8 < apb_start - reset_rise_edge) begin
        fail($sformatf("%s: CYCLE is %0d, %0d to %0d edges after rst_n rose", what, value,
                       apb_start - reset_rise_edge, cycle - reset_rise_edge));
      end
    endtask

    // rst_n, alone or with presetn, falls a given number of clk edges into a
    // transfer, with the core in a random state
    static task core_reset_in_transfer(bit bridge, bit write, int offset, inout int refused,
                                       inout int completed, inout int aborted);
      logic [31:0] data;
      bit error;
      bit done;
      longint psel_edge;
      string what;
      what = $sformatf("%s %0d edges into a %s", bridge ? string'("both resets") : string'("rst_n"),
                       offset, transfer_kind(write));
      random_start_state();

      // Leave the last read data nonzero, which a refused read must not return
      if (!write) read_register(ID, data);
      done = 0;
      fork
        begin
          apb_access(write, write ? CTRL : ID, control_word(0, 0, 1, 5, 42), data, error);
          done = 1;
        end
        begin
          wait (apb_busy === 1'b1);
          @(posedge psel);
          psel_edge = cycle;
          while (cycle < psel_edge + offset) @(posedge clk);
          #(clk_period * 0.3);
          pulse_reset(1, bridge, RESET_LENGTH);
          if (!done && !bridge) begin
            repeat (3) @(posedge pclk);
            if (!done) fail($sformatf("%s: the transfer is still open after the reset", what));
          end
        end
      join
      if (last_aborted) aborted++;
      else if (error) refused++;
      else completed++;
      if (!bridge && last_aborted) fail($sformatf("%s: the master saw presetn low", what));
      if (!write && !last_aborted && error && data !== '0) fail($sformatf("%s: the refused read returned %h", what, data));
      if (!write && !last_aborted && !error && data[31:8] !== ID_HIGH) fail($sformatf("%s: the read of ID returned %h", what, data));
      first_access(1, what);
      settle_after_reset();
      expect_cycle_since_reset(what);
      expect_reset_values($sformatf("%s, no late write", what));
    endtask

    // A transfer that starts while the bridge sees the core in reset is refused
    static task transfer_in_core_reset(bit write);
      logic [31:0] data;
      bit error;
      string what;
      what = $sformatf("%s started inside rst_n", transfer_kind(write));
      fork
        pulse_reset(1, 0, 2.0 * RESET_LENGTH);
        begin
          wait (rst_n === 1'b0);
          #(RESET_LENGTH * 0.75);
          apb_access(write, write ? CTRL : ID, control_word(0, 0, 2, 3, 99), data, error);
          if (!error) fail($sformatf("%s: the transfer was not refused", what));
          if (!write && data !== '0) fail($sformatf("%s: the refused read returned %h", what, data));
          if (rst_n !== 1'b0) fail($sformatf("%s: the transfer ended after rst_n rose", what));
        end
      join
      settle_after_reset();
      expect_register(CTRL, CTRL_RESET, what);
    endtask

    // presetn falls a given number of clk edges into a transfer of COEF[1]
    // The first access after the reset reads ID, so that it cannot pass with
    // the response of the transfer that the reset cut.
    static task bridge_reset_in_transfer(bit write, int offset, inout int cut, inout int landed);
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit error;
      bit aborted;
      longint psel_edge;
      string what;
      what = $sformatf("presetn %0d edges into a %s", offset, transfer_kind(write));
      old_value = 32'(test_range(-30000, 30000));
      new_value = 32'(test_range(-30000, 30000));
      write_register(COEF + 12'h4, old_value);
      fork
        begin
          apb_access(write, COEF + 12'h4, new_value, data, error);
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
      if (!aborted && !write && data !== old_value) fail($sformatf("%s: the read of COEF[1] returned %h, not %h", what, data, old_value));
      first_access(0, what);
      read_register(COEF + 12'h4, data);
      if (data !== old_value && !(write && data === new_value)) fail($sformatf("%s: COEF[1] is %h, neither %h nor %h", what, data, old_value, new_value));
      if (write && aborted) cut++;
      if (write && aborted && data === new_value && old_value !== new_value) landed++;
      expect_register(COEF + 12'h8, 32'h0000_0123, $sformatf("%s, no other effect", what));
      expect_register(DELAY, 32'h0000_0011, $sformatf("%s, no other effect", what));
    endtask

    // A master outside the APB reset starts a transfer while presetn is low.
    // The bridge must leave it waiting until its reset ends and then complete it.
    static task transfer_across_presetn(bit write, real start_delay);
      logic [31:0] data;
      logic [31:0] written;
      bit error;
      real rise_time;
      longint rise_edge;
      string what;
      what = $sformatf("%s started %0.1f ns into presetn", transfer_kind(write), start_delay);
      written = 32'(test_range(-30000, 30000));
      apb_request_keep = 1'b1;
      fork
        pulse_reset(0, 1, RESET_LENGTH);
        begin
          wait (presetn === 1'b0);
          #(start_delay);
          apb_access(write, write ? COEF + 12'h8 : ID, written, data, error);
        end
        begin
          @(posedge presetn);
          rise_time = $realtime;
          rise_edge = cycle;
        end
      join
      apb_request_keep = 1'b0;
      if (error) fail($sformatf("%s: the transfer was refused", what));
      if (apb_end <= rise_edge) fail($sformatf("%s: the transfer ended at edge %0d, inside the reset", what, apb_end));
      if (!write && data[31:8] !== ID_HIGH) fail($sformatf("%s: the read of ID returned %h", what, data));
      if (write) expect_register(COEF + 12'h8, written, what);
      $display("peq: resets: %s completed %0.1f ns after presetn rose", what, $realtime - rise_time);
    endtask

    static task test_resets();
      logic [31:0] status;
      logic [31:0] value;
      longint start;
      longint peak;
      bit saturated;
      int lag;
      int refused;
      int completed;
      int aborted;
      int cut;
      int landed;
      coef_set_t weight;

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
      expect_cycle_since_reset("after rst_n");
      expect_reset_values("after rst_n");
      wait_edges(SEARCH_READS + 100);
      expect_register(DELAY, 32'h0, "no search result after rst_n");
      read_status(status);
      if (status[SEARCH_DONE] || status[READ_READY]) fail($sformatf("STATUS %h after rst_n", status));
      write_refused(CMD, CMD_SEARCH, "search after rst_n");
      write_refused(CMD, CMD_UPDATE, "update after rst_n");
      read_refused(TX_MEM, "capture memory after rst_n");
      transfer_in_core_reset(0);
      transfer_in_core_reset(1);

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
      model_search(start, lag, peak, saturated);
      wait_status_clear(32'h1 << SEARCHING, 3000, "search across presetn", status);
      expect_register(DELAY, 32'(lag), "search across presetn");
      expect_register(CTRL, control_word(0, 0, 1, 5, 50), "CTRL across presetn");
      expect_register(COEF + 12'h8, 32'h0000_0123, "COEF across presetn");

      // A transfer that a master outside the APB reset holds across it
      transfer_across_presetn(0, 20.0);
      transfer_across_presetn(1, 150.0);

      // Both together after an update, so that every register holds a value of its own
      $display("peq: resets: both together after an update");
      read_weights(weight);
      write_register(CTRL, control_word(0, 0, 1, 9, 50));
      run_update(start, lag, 1, 9, weight, "update before both resets");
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

      // Both resets in test mode, where the synchronizers pass them straight through
      $display("peq: resets: both together in test mode");
      test_mode = 1'b1;
      wait_edges(8);
      fork
        pulse_reset(1, 1, RESET_LENGTH);
        begin
          @(posedge presetn);
          first_access(1, "both resets in test mode");
        end
      join
      settle_after_reset();
      expect_reset_values("after both resets in test mode");
      test_mode = 1'b0;
      wait_edges(8);

      // rst_n in every cycle of a write and of a read
      read_register(ID, value);
      $display("peq: resets: a transfer spans %0d clk edges from psel to its end; resets are swept over %0d",
               apb_end - apb_start, RESET_SWEEP);
      if (apb_end - apb_start >= RESET_SWEEP) fail("resets: the sweep does not cover a whole transfer");
      refused = 0;
      completed = 0;
      aborted = 0;
      for (int offset = 0; offset < RESET_SWEEP; offset++) begin
        core_reset_in_transfer(0, 1, offset, refused, completed, aborted);
        core_reset_in_transfer(0, 0, offset, refused, completed, aborted);
      end
      $display("peq: resets: the rst_n sweep gave %0d refused and %0d completed transfers", refused, completed);

      // Both resets in every cycle of a write and of a read
      refused = 0;
      completed = 0;
      aborted = 0;
      for (int offset = 0; offset < RESET_SWEEP; offset++) begin
        core_reset_in_transfer(1, 1, offset, refused, completed, aborted);
        core_reset_in_transfer(1, 0, offset, refused, completed, aborted);
      end
      $display("peq: resets: the sweep of both resets gave %0d refused, %0d completed and %0d cut transfers",
               refused, completed, aborted);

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
      bit saturated;
      int lag;
      int gain;
      int step;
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

      // Reserved bits, with every GAIN that is accepted
      for (int g = 0; g <= GAIN_MAX; g++) begin
        write_register(CTRL, CTRL_RESERVED | control_word(0, 0, g, 5 + g, 40 + g));
        expect_register(CTRL, control_word(0, 0, g, 5 + g, 40 + g), $sformatf("reserved CTRL bits, GAIN %0d", g));
      end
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
      gain = 1 + WIDTH_SHIFT;
      step = 6 + WIDTH_SHIFT;
      control = control_word(0, 0, gain, step, 32);
      write_register(CTRL, control);
      for (int g = GAIN_MAX + 1; g < (1 << GAIN_WIDTH); g++) begin
        write_refused(CTRL, control_word(0, 0, g, 30, 200), $sformatf("GAIN %0d", g));
        write_refused(CTRL, CTRL_RESERVED | control_word(0, 0, g, step, 32), $sformatf("GAIN %0d with the reserved bits", g));
        expect_register(CTRL, control, $sformatf("refused GAIN %0d", g));
      end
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
      model_search(start, lag, peak, saturated);
      wait_status_clear(32'h1 << SEARCHING, 3000, "meeting search", status);
      expect_register(DELAY, 32'(lag), "search with refused requests");
      write_register(STATUS, DONE_BITS);

      // Requests during an update
      $display("peq: meeting: requests during an update");
      weight = peq_model::default_weights();
      model_update(start, lag, gain, step, weight);
      arm_switch_to(peq_model::round_coefficients(weight, taps));
      command(CMD_UPDATE);
      write_refused(CMD, CMD_UPDATE, "update during an update");
      write_refused(CMD, CMD_SEARCH, "search during an update");
      write_refused(CMD, CMD_LOAD, "load during an update");
      write_refused(COEF, 32'h0000_2000, "COEF during an update");
      write_refused(DELAY, 32'h3, "DELAY during an update");
      write_refused(CTRL, control | 32'h1, "CONT during an update");
      read_refused(TX_MEM, "capture memory during an update");

      // Change GAIN and STEP during the update, which keeps those it started with
      write_register(CTRL, control_word(0, 0, GAIN_MAX, 19, 77));
      wait_status_clear(32'h1 << UPDATING, 256 * taps + 1000, "meeting update", status);
      write_register(CTRL, control);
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

      meeting_load_during_capture();
      meeting_hold_read();
      meeting_search_drain();
    endtask

    // CMD.LOAD while a capture runs waits for the capture to end, and it is not an update
    static task meeting_load_during_capture();
      logic [31:0] status;
      logic [31:0] trigger_time;
      logic [31:0] count;
      logic [31:0] done_time;
      logic [31:0] active;
      coef_set_t weight;
      coef_set_t next_set;
      longint low;
      longint high;
      $display("peq: meeting: CMD.LOAD while a capture runs");
      read_weights(weight);
      weight[1] = weight[1] >= 0 ? weight[1] - 16'sh2000 : weight[1] + 16'sh2000;
      write_register(COEF + 12'h4, 32'(weight[1]));
      next_set = peq_model::round_coefficients(weight, taps);
      read_register(UPDATE_COUNT, count);
      read_register(CYCLE, trigger_time);
      arm_switch_to(next_set);
      command(CMD_TRIGGER);
      command(CMD_LOAD);
      read_status(status);
      if (!status[CAPTURING] || !status[LOAD_PENDING]) fail($sformatf("load during a capture: STATUS %h, expected CAPTURING and LOAD_PENDING", status));
      read_register(ACTIVE + 12'h4, active);
      if (active !== 32'(current_set[1])) fail($sformatf("load during a capture: ACTIVE[1] is %h before the capture ends, the old set has %0d", active, current_set[1]));
      wait_idle(1000, "load during a capture");
      expect_active(next_set, "load during a capture");
      read_register(UPDATE_DONE_TIME, done_time);
      if (done_time < trigger_time + 257 || done_time > trigger_time + 320) fail($sformatf("load during a capture: the load came at cycle %0d, the trigger was written after cycle %0d", done_time, trigger_time));
      expect_register(UPDATE_COUNT, count, "CMD.LOAD after a capture is not an update");
      wait_edges(16);
      resolve_switch(next_set, "load during a capture", low, high);
      note_switch(low, high, done_time, "load during a capture");
      write_register(STATUS, DONE_BITS);
    endtask

    // A whole capture read under HOLD while the next capture ends
    static task meeting_hold_read();
      logic [31:0] status;
      logic [31:0] held;
      logic [63:0] tx_word;
      logic [63:0] fb_word;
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
      bit saturated;
      bit error;
      bit is_update;
      int lag;
      $display("peq: meeting: requests while a search drains");
      trigger_capture("drain capture", start);
      for (int attempt = 0; attempt < 6; attempt++) begin
        is_update = attempt >= 3;
        model_search(start, lag, peak, saturated);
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
      write_register(CTRL, control_word(0, 0, 1 + WIDTH_SHIFT, 11 + WIDTH_SHIFT, 32));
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
        model_update(start, delay, 1 + WIDTH_SHIFT, 11 + WIDTH_SHIFT, weight);
        next_set = peq_model::round_coefficients(weight, taps);
        arm_switch_to(next_set);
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
      control = control_word(0, 0, 1 + WIDTH_SHIFT, 12 + WIDTH_SHIFT, 32);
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
        for (int p = 0; p < 4; p++) samples[p] = test_range(FB_LOW, FB_HIGH);
        plan_fb[i] = peq_model::pack_fb(samples, FB_BITS);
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
      plan_fb[300] = peq_model::pack_fb(samples, FB_BITS);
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

    // A search on constant words, with negative transmit samples
    static task constant_search(int fb_value, int want, string what);
      int samples [4];
      longint start;
      int lag;
      for (int p = 0; p < 4; p++) samples[p] = -1 - 100 * p;
      tx_constant = peq_model::pack_tx(samples);
      for (int p = 0; p < 4; p++) samples[p] = fb_value;
      fb_constant = peq_model::pack_fb(samples, FB_BITS);
      tx_mode = TX_CONSTANT;
      fb_mode = FB_CONSTANT;
      wait_edges(20);
      trigger_capture(what, start);
      run_search(start, what, lag);
      if (lag != want) fail($sformatf("%s: the model gives lag %0d, the data was built for %0d", what, lag, want));
    endtask

    // A capture of one repeated word, then an update on it
    static task repeated_update(int tx_samples [4], int fb_samples [4], int delay, int gain, int step,
                                inout coef_set_t weight, input string what, output longint start);
      tx_constant = peq_model::pack_tx(tx_samples);
      fb_constant = peq_model::pack_fb(fb_samples, FB_BITS);
      tx_mode = TX_CONSTANT;
      fb_mode = FB_CONSTANT;
      wait_edges(20);
      trigger_capture(what, start);
      write_register(DELAY, 32'(delay));
      write_register(CTRL, control_word(0, 0, gain, step, 32));
      run_update(start, delay, gain, step, weight, what);
    endtask

    // The same with every sample of a word alike
    static task extreme_update(int tx_value, int fb_value, int delay, int gain, int step,
                               inout coef_set_t weight, input string what);
      int tx_samples [4];
      int fb_samples [4];
      longint start;
      for (int p = 0; p < 4; p++) tx_samples[p] = tx_value;
      for (int p = 0; p < 4; p++) fb_samples[p] = fb_value;
      repeated_update(tx_samples, fb_samples, delay, gain, step, weight, what, start);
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
      extreme_search(64'h1, -1, FB_HIGH, 0, "peak at lag 0");
      extreme_search(64'h1 << 63, -1, FB_HIGH, 63, "peak at lag 63");
      extreme_search((64'h1 << 17) | (64'h1 << 40), -1, FB_HIGH, 17, "tie between lags 17 and 40");
      extreme_search(64'h0, 22, 1500 * FB_SCALE, 22, "zero sign from an invalid word");
      extreme_search(64'h1E0, -1, FB_LOW, 0, "negative feedback impulse");

      // Every term of R[0] at -FB_LOW, the one sum that saturates, then every
      // R negative, where the one nearest zero is at the last lag
      constant_search(FB_LOW, 0, "saturated R[0]");
      constant_search(1000, 63, "negative R at every lag");
      constant_search(FB_HIGH, 63, "R at every lag near its negative end");

      // Update extremes
      // Constant words at the largest GAIN take the error to both ends of its
      // range and the product to its largest value. Alternating words give
      // products of both signs in one gradient.
      $display("peq: extremes: updates");
      weight = peq_model::default_weights();
      write_weights(weight);
      extreme_update(-512, FB_HIGH, 0, GAIN_MAX, 31, weight, "STEP 31, the lowest error");
      extreme_update(511, FB_LOW, 0, GAIN_MAX, 31, weight, "STEP 31, the highest error");
      extreme_update(-512, FB_HIGH, 0, GAIN_MAX, 0, weight, "STEP 0, weights saturate high");
      extreme_update(511, FB_HIGH, 63, 0, 0, weight, "GAIN 0, weights saturate low");
      extreme_update(3, 5, 2, 1, 0, weight, "STEP 0 on small data");
      alternating_updates(weight);

      // Every GAIN on random data, from the default weights
      weight = peq_model::default_weights();
      write_weights(weight);
      start_traffic(90);
      tx_amplitude = 512;
      wait_edges(20);
      trigger_capture("random data", start);
      write_register(DELAY, 32'd45);
      for (int gain = GAIN_MAX; gain >= 0; gain--) begin
        int step;
        step = 12 + gain;
        if (gain == GAIN_MAX) step = 19 + WIDTH_SHIFT;
        if (gain == 0) step = 1;
        write_register(CTRL, control_word(0, 0, gain, step, 32));
        run_update(start, 45, gain, step, weight, $sformatf("GAIN %0d, STEP %0d on random data", gain, step));
      end
    endtask

    // Full-scale words of alternating sign at the largest GAIN, so that every
    // gradient sums products near 16,383 x 512 (8,191 x 512 at 12 bits), all of
    // one sign for an even tap and of the other for an odd one
    static task alternating_updates(inout coef_set_t weight);
      int tx_samples [4];
      int fb_samples [4];
      longint start;
      tx_samples = '{-512, 511, -512, 511};
      for (int p = 0; p < 4; p++) fb_samples[p] = (p % 2 == 0) ? FB_HIGH : FB_LOW;
      weight = peq_model::default_weights();
      write_weights(weight);
      repeated_update(tx_samples, fb_samples, 0, GAIN_MAX, 22, weight, "alternating words, STEP 22", start);
      write_register(CTRL, control_word(0, 0, GAIN_MAX, 31, 32));
      run_update(start, 0, GAIN_MAX, 31, weight, "alternating words, STEP 31");
      write_register(DELAY, 32'd4);
      run_update(start, 4, GAIN_MAX, 31, weight, "alternating words, D 4, STEP 31");
      write_register(CTRL, control_word(0, 0, GAIN_MAX, 0, 32));
      run_update(start, 4, GAIN_MAX, 0, weight, "alternating words, STEP 0");
    endtask


    // Test: STATUS.CLIPPED

    // Transfer slots
    // A transfer starts at the first pclk edge after its request. The bench picks
    // that edge by its phase against clk, so it knows in advance the clk edge
    // count that the master records there (apb_start). Two transfers whose pclk
    // edges keep the same order against the clk edges cross the bridge alike.

    static function real clk_phase(real when);
      real offset;
      offset = when - clk_start;
      return offset - $floor(offset / clk_period) * clk_period;
    endfunction

    static function real phase_distance(real a, real b);
      real distance;
      distance = a - b;
      distance = distance - $floor(distance / clk_period) * clk_period;
      if (distance > clk_period / 2.0) distance = clk_period - distance;
      return distance;
    endfunction

    // Closest approach of the pclk edges of a transfer to a clk edge
    static function real phase_margin(real phase);
      real margin;
      real distance;
      margin = clk_period;
      for (int k = 0; k < SLOT_EDGES; k++) begin
        distance = phase_distance(phase + k * PCLK_PERIOD, 0.0);
        if (distance < margin) margin = distance;
      end
      return margin;
    endfunction

    static function real quiet_phase();
      real best;
      real best_margin;
      real phase;
      real margin;
      best = 0.0;
      best_margin = -1.0;
      for (int i = 0; i < 500; i++) begin
        phase = clk_period * i / 500.0;
        margin = phase_margin(phase);
        if (margin > best_margin) begin
          best = phase;
          best_margin = margin;
        end
      end
      return best;
    endfunction

    static function real random_phase();
      real phase;
      phase = clk_period * test_range(0, 999) / 1000.0;
      while (phase_margin(phase) < SLOT_MARGIN) phase = clk_period * test_range(0, 999) / 1000.0;
      return phase;
    endfunction

    // Wait for a pclk edge from which the edge ahead periods on has the phase,
    // or any phase clear of clk edges when phase is negative. The pclk edges
    // before it let the last transfer's handshake return to rest.
    static task wait_slot(real phase, int ahead, output longint start);
      real when;
      repeat (SLOT_SETTLE) @(posedge pclk);
      forever begin
        @(posedge pclk);
        when = $realtime + ahead * PCLK_PERIOD;
        if (phase < 0.0 && phase_distance(clk_phase(when), 0.0) >= SLOT_MARGIN) break;
        if (phase >= 0.0 && phase_distance(clk_phase(when), phase) <= SLOT_BAND) break;
      end
      start = longint'($floor((when - clk_start) / clk_period)) + 1;
    endtask

    static task slot_access(int ahead, longint start, bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] read_data, input string what);
      bit error;
      repeat (ahead - 1) @(posedge pclk);
      #(2.0);
      apb_access(write, address, data, read_data, error);
      if (error) fail($sformatf("%s: the %s of %s was refused", what, transfer_kind(write), register_name(address)));
      if (apb_start != start) fail($sformatf("%s: the transfer started at edge %0d, not at its slot's edge %0d", what, apb_start, start));
    endtask

    // Planned input
    // Between the words that a test places, the plan holds words of random data.
    // The invalid ones enter the filter as zeros.

    static task plan_background(int amplitude, int percent);
      int samples [4];
      for (int i = 0; i < PLAN_SIZE; i++) begin
        for (int p = 0; p < 4; p++) samples[p] = test_range(-amplitude, amplitude - 1);
        plan_tx[i] = peq_model::pack_tx(samples);
        plan_valid[i] = test_range(0, 99) < percent;
        for (int p = 0; p < 4; p++) samples[p] = test_range(FB_LOW, FB_HIGH);
        plan_fb[i] = peq_model::pack_fb(samples, FB_BITS);
      end
      plan_start = cycle + 3;
      plan_length = PLAN_SIZE;
      background_amplitude = amplitude;
      background_percent = percent;
      tx_mode = TX_PLAN;
      fb_mode = FB_PLAN;
    endtask

    // Plan afresh when the plan would run out within the given edges
    static task keep_plan(int edges);
      if (cycle + edges + 8 >= plan_start + plan_length) plan_background(background_amplitude, background_percent);
    endtask

    static function void place_word(longint word_edge, logic [39:0] data, logic valid, string what);
      if (word_edge < cycle + 2 || word_edge < plan_start || word_edge >= plan_start + plan_length) begin
        fail($sformatf("%s: the word for edge %0d cannot be placed at edge %0d", what, word_edge, cycle));
        return;
      end
      plan_tx[word_edge - plan_start] = data;
      plan_valid[word_edge - plan_start] = valid;
    endfunction

    // Saturation marks of the planned word at an edge, under the active set
    static function logic [3:0] planned_marks(longint word_edge);
      word_history_t history;
      for (int back = 0; back < 4; back++) begin
        longint index;
        index = word_edge - back - plan_start;
        history[back] = (index >= 0 && index < plan_length && plan_valid[index]) ? plan_tx[index] : '0;
      end
      return peq_model::clipped_samples(history, current_set, taps);
    endfunction

    static function logic [39:0] word_of(int s0, int s1, int s2, int s3);
      int samples [4];
      samples[0] = s0;
      samples[1] = s1;
      samples[2] = s2;
      samples[3] = s3;
      return peq_model::pack_tx(samples);
    endfunction

    static function coef_set_t coefficient_weights(int c0, int c1, int c4);
      coef_set_t weight;
      for (int k = 0; k < MAX_TAPS; k++) weight[k] = 0;
      weight[0] = c0 * 256;
      weight[1] = c1 * 256;
      weight[4] = c4 * 256;
      return weight;
    endfunction

    static task expect_clipped(bit want, string what);
      logic [31:0] status;
      read_status(status);
      if (status[CLIPPED] !== want) fail($sformatf("%s: CLIPPED is %b, expected %b (STATUS %h)", what, status[CLIPPED], want, status));
    endtask

    static task clear_clipped(string what);
      write_register(STATUS, 32'h1 << CLIPPED);
      expect_clipped(0, $sformatf("%s, after the clear", what));
    endtask

    // Place a clipping word so that it sets CLIPPED at the given edge
    static function void place_clip(longint set_edge, string what);
      place_word(set_edge - SET_DELAY, word_of(300, -300, 300, -300), 1'b1, what);
      if (planned_marks(set_edge - SET_DELAY) == 0) fail($sformatf("%s: the placed word does not clip under the active set", what));
    endfunction

    static task set_clipped(string what);
      longint set_edge;
      keep_plan(64);
      set_edge = cycle + 2 + SET_DELAY;
      place_clip(set_edge, what);
      while (cycle <= set_edge) @(posedge clk);
      expect_clipped(1, what);
    endtask

    // Three words from edge e - 1 to e + 1 between background words, and CLIPPED
    // after them. The model must mark the middle word as given, and CLIPPED must
    // be want.
    static task clip_case(logic [39:0] first, bit first_valid, logic [39:0] middle, bit middle_valid,
                          logic [39:0] last, bit last_valid, logic [3:0] marks, bit want, string what);
      longint word_edge;
      bit any;
      keep_plan(64);
      word_edge = cycle + 8;
      case_edge = word_edge;
      place_word(word_edge - 1, first, first_valid, what);
      place_word(word_edge, middle, middle_valid, what);
      place_word(word_edge + 1, last, last_valid, what);
      any = 0;
      if (first_valid && planned_marks(word_edge - 1) != 0) any = 1;
      if (middle_valid && planned_marks(word_edge) != 0) any = 1;
      if (last_valid && planned_marks(word_edge + 1) != 0) any = 1;
      if (planned_marks(word_edge) !== marks) fail($sformatf("%s: the model marks %b in the middle word, the words were built for %b", what, planned_marks(word_edge), marks));
      if (any != want) fail($sformatf("%s: the model gives CLIPPED %b, the words were built for %b", what, any, want));
      while (cycle <= word_edge + 1 + SET_DELAY) @(posedge clk);
      expect_clipped(want, what);
      if (want) clear_clipped(what);
    endtask

    // One phase at a time, with c[0] = 127 and c[1] = 1, so that sample p gives
    // (127 x[p] + x[p-1] + 32) >>> 6. Sample p-1 of phase 0 is sample 3 of the
    // word before, which is then valid.
    static task clip_phases();
      int value [6];
      int previous [6];
      bit clips [6];
      string name [6];
      value = '{300, 257, 257, -258, -258, -300};
      previous = '{0, 33, 97, -34, -35, 0};
      clips = '{1, 0, 1, 0, 1, 1};
      name = '{"high", "exactly 511", "512", "exactly -512", "-513", "low"};
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 6; i++) begin
          int samples [4];
          logic [39:0] first;
          for (int j = 0; j < 4; j++) samples[j] = 0;
          samples[p] = value[i];
          if (p > 0) samples[p - 1] = previous[i];
          first = word_of(0, 0, 0, previous[i]);
          clip_case(first, p == 0, peq_model::pack_tx(samples), 1'b1, word_of(511, -512, 511, -512), 1'b0,
                    clips[i] ? 4'(1 << p) : 4'b0, clips[i], $sformatf("phase %0d %s", p, name[i]));
        end
      end
    endtask

    // A read that starts after the set edge returns 1, and one that ends before it 0
    static task clip_read_timing(real phase, string what);
      logic [31:0] value;
      longint start;
      longint set_edge;
      longint length;
      clear_clipped(what);
      wait_slot(phase, 3, start);
      slot_access(3, start, 0, STATUS, '0, value, what);
      length = apb_end - apb_start;

      // Set at the last clk edge before the read starts
      keep_plan(SLOT_PLAN);
      wait_slot(phase, 3, start);
      set_edge = start;
      place_clip(set_edge, what);
      slot_access(3, start, 0, STATUS, '0, value, what);
      if (value[CLIPPED] !== 1'b1) fail($sformatf("%s: a read from edge %0d missed the set at edge %0d", what, apb_start, set_edge));
      clear_clipped(what);

      // Set at the first clk edge after the read ends
      keep_plan(SLOT_PLAN);
      wait_slot(phase, 3, start);
      set_edge = start + length + 1;
      place_clip(set_edge, what);
      slot_access(3, start, 0, STATUS, '0, value, what);
      if (apb_end != start + length) fail($sformatf("%s: the read took %0d edges, the one before %0d", what, apb_end - apb_start, length));
      if (value[CLIPPED] !== 1'b0) fail($sformatf("%s: a read that ended at edge %0d saw the set at edge %0d", what, apb_end, set_edge));
      while (cycle <= set_edge) @(posedge clk);
      expect_clipped(1, $sformatf("%s, after the set", what));
      $display("peq: clip: %s at %0.3f ns: a read of %0d edges sees a set at its start edge and misses one at its end edge + 1", what, phase, length);
      clip_timing_checks++;
    endtask

    // A clear and a set in the same cycle
    // The core executes a trigger in the cycle before its capture's first word,
    // which the bench finds at the ports. A STATUS write from a slot of the same
    // phase executes in the same relative cycle, and a set edge there meets the
    // clear.
    static task clip_same_cycle();
      logic [31:0] status;
      logic [31:0] unused;
      longint start;
      longint first;
      longint set_edge;
      int lag [2];
      int offsets [7];
      real phase;
      phase = quiet_phase();
      $display("peq: clip: slots at %0.3f ns after a clk edge keep %0.3f ns from every clk edge", phase, phase_margin(phase));
      plan_background(100, 100);
      for (int i = 0; i < 2; i++) begin
        read_status(status);
        keep_plan(SLOT_PLAN + 300);
        wait_slot(phase, 3, start);
        slot_access(3, start, 1, CMD, CMD_TRIGGER, unused, "trigger in a slot");
        wait_new_capture(status[23:16], "trigger in a slot", status);
        locate_capture(start, "trigger in a slot", first);
        lag[i] = int'(first - start);
      end
      if (lag[0] != lag[1]) fail($sformatf("same cycle: two triggers in slots of one phase captured from %0d and %0d edges after the slot", lag[0], lag[1]));
      $display("peq: clip: a write in the slot executes in the cycle that ends at slot edge + %0d", lag[0]);

      offsets = '{-2, -1, 0, 1, 2, -1, 0};
      plan_background(100, 0);
      for (int i = 0; i < 7; i++) begin
        string what;
        what = $sformatf("set %0d cycles from the clear", offsets[i]);
        keep_plan(SLOT_PLAN);
        wait_slot(phase, 3, start);
        set_edge = start + lag[0] + offsets[i];
        place_clip(set_edge, what);
        slot_access(3, start, 1, STATUS, 32'h1 << CLIPPED, unused, what);
        while (cycle <= set_edge + 1) @(posedge clk);
        expect_clipped(offsets[i] >= 0, what);
      end
    endtask

    // Sets across the clear's whole transfer, from slots of random phase. A set
    // at or before the start edge is cleared, and one after the end edge stays.
    static task clip_clear_window();
      logic [31:0] unused;
      logic [31:0] status;
      longint start;
      longint clear_end;
      longint set_edge;
      int cleared_latest;
      int kept_earliest;
      cleared_latest = -100;
      kept_earliest = 100;
      clear_window_edges = 0;
      for (int offset = -2; offset <= 22; offset++) begin
        string what;
        what = $sformatf("set at the clear's start edge + %0d", offset);
        keep_plan(SLOT_PLAN);
        wait_slot(-1.0, 3, start);
        set_edge = start + offset;
        place_clip(set_edge, what);
        slot_access(3, start, 1, STATUS, 32'h1 << CLIPPED, unused, what);
        clear_end = apb_end;
        while (cycle <= set_edge + 1) @(posedge clk);
        read_status(status);
        if (set_edge <= start && status[CLIPPED]) fail($sformatf("%s: the clear from edge %0d missed the set at edge %0d", what, start, set_edge));
        if (set_edge > clear_end && !status[CLIPPED]) fail($sformatf("%s: the clear that ended at edge %0d removed the set at edge %0d", what, clear_end, set_edge));
        if (status[CLIPPED] && offset < kept_earliest) kept_earliest = offset;
        if (!status[CLIPPED] && offset > cleared_latest) cleared_latest = offset;
        if (clear_end - start > clear_window_edges) clear_window_edges = clear_end - start;
        if (status[CLIPPED]) write_register(STATUS, 32'h1 << CLIPPED);
      end
      $display("peq: clip: clears of up to %0d edges from random slots removed sets up to their start edge + %0d and kept sets from + %0d",
               clear_window_edges, cleared_latest, kept_earliest);
    endtask

    static task test_clip();
      logic [31:0] status;
      longint reads_one;
      longint reads_zero;
      coef_set_t weight;
      int chosen;

      read_identity();
      read_status(status);
      if (status !== 32'h0) fail($sformatf("clip: STATUS is %h after reset", status));
      plan_background(512, 0);

      // Full-scale words through the default set need no saturation
      $display("peq: clip: full-scale words through c[0] = 64");
      clip_case(word_of(511, -512, 511, -512), 1'b1, word_of(-512, 511, 511, -512), 1'b1,
                word_of(511, 511, -512, -512), 1'b1, 4'b0, 1'b0, "full scale at c[0] = 64");

      // Each phase alone, high and low, at and past the ends of the range
      $display("peq: clip: each phase alone");
      load_weights(coefficient_weights(127, 1, 0), "c[0] = 127, c[1] = 1");
      clip_phases();
      clip_case(word_of(0, 0, 0, 0), 1'b0, word_of(300, 300, -300, -300), 1'b1, word_of(0, 0, 0, 0), 1'b0,
                4'b1111, 1'b1, "four phases");

      // W1C, with other bits written alongside
      $display("peq: clip: W1C");
      set_clipped("W1C");
      write_register(STATUS, DONE_BITS);
      expect_clipped(1, "write of the other W1C bits");
      write_register(STATUS, ~(32'h1 << CLIPPED));
      expect_clipped(1, "write of every bit but CLIPPED");
      write_register(STATUS, 32'h1 << CLIPPED);
      expect_clipped(0, "write of CLIPPED");
      set_clipped("W1C of all bits");
      write_register(STATUS, 32'hFFFF_FFFF);
      expect_clipped(0, "write of all bits");
      write_register(STATUS, 32'hFFFF_FFFF);
      expect_clipped(0, "write of all bits, nothing set");

      // Read timing against the set edge
      $display("peq: clip: read timing");
      clip_read_timing(quiet_phase(), "quiet slot");
      for (int i = 0; i < 5; i++) clip_read_timing(random_phase(), $sformatf("random slot %0d", i));

      // Set and clear in one cycle, and across the clear's transfer
      $display("peq: clip: set and clear together");
      clip_same_cycle();
      clip_clear_window();

      // Resets
      $display("peq: clip: resets");
      set_clipped("before presetn");
      pulse_reset(0, 1, RESET_LENGTH);
      settle_after_reset();
      expect_clipped(1, "after presetn alone");
      pulse_reset(1, 0, RESET_LENGTH);
      settle_after_reset();
      expect_register(STATUS, 32'h0, "after rst_n");
      expect_active(peq_model::default_coefficients(), "after rst_n");
      load_weights(coefficient_weights(127, 1, 0), "c[0] = 127, c[1] = 1 after rst_n");
      set_clipped("after rst_n");
      clear_clipped("after rst_n");

      // An invalid word whose sum saturates, with c[4] = 127 taking the word before
      $display("peq: clip: invalid words");
      plan_background(512, 0);
      load_weights(coefficient_weights(0, 0, 127), "c[4] = 127");
      clip_case(word_of(300, -300, 300, -300), 1'b1, word_of(511, -512, 100, -100), 1'b0,
                word_of(0, 0, 0, 0), 1'b1, 4'b1111, 1'b0, "invalid word between valid ones");
      if (record_out[slot(case_edge + OUTPUT_DELAY)] !== word_of(511, -512, 511, -512) || record_valid[slot(case_edge)] !== 1'b0) begin
        fail($sformatf("clip: the invalid word's output is %h, the model saturates it to %h", record_out[slot(case_edge + OUTPUT_DELAY)], word_of(511, -512, 511, -512)));
      end
      clip_case(word_of(300, -300, 300, -300), 1'b1, word_of(0, 0, 0, 0), 1'b1,
                word_of(0, 0, 0, 0), 1'b1, 4'b1111, 1'b1, "the same words all valid");
      clip_case(word_of(300, -300, 300, -300), 1'b1, word_of(-512, -512, -512, -512), 1'b0,
                word_of(0, 0, 0, 0), 1'b0, 4'b1111, 1'b0, "invalid word before an invalid one");
      clip_case(word_of(-300, 300, -300, 300), 1'b0, word_of(0, 0, 0, 0), 1'b1,
                word_of(0, 0, 0, 0), 1'b0, 4'b0, 1'b0, "valid word after an invalid large one");

      // Random traffic, sets and STATUS accesses, checked against the model
      $display("peq: clip: random traffic");
      reads_one = clip_reads_one;
      reads_zero = clip_reads_zero;
      for (int round = 0; round < 6; round++) begin
        for (int k = 0; k < MAX_TAPS; k++) weight[k] = 0;
        for (int k = 0; k < taps; k++) weight[k] = test_range(-40, 40) * 256;
        chosen = test_range(0, taps - 1);
        weight[chosen] = test_range(64, 127) * 256;
        if (test_range(0, 1) == 1) weight[chosen] = -weight[chosen];
        tx_mode = TX_RANDOM;
        fb_mode = FB_RANDOM;
        tx_amplitude = test_range(128, 512);
        tx_extremes = test_range(0, 3) == 0;
        valid_percent = test_range(40, 100);
        load_weights(weight, $sformatf("random set %0d", round));
        for (int step = 0; step < 16; step++) begin
          int choice;
          choice = test_range(0, 9);
          if (choice < 5) read_status(status);
          else if (choice < 7) write_register(STATUS, 32'h1 << CLIPPED);
          else if (choice == 7) write_register(STATUS, 32'(test_random()) & ~(32'h1 << CLIPPED));
          else if (choice == 8) write_register(STATUS, 32'(test_random()));
          else begin
            tx_mode = test_range(0, 1) ? TX_RANDOM : TX_QUIET;
            wait_edges(test_range(1, 80));
          end
        end
      end
      wait_edges(4);
      $display("peq: clip: random traffic gave %0d STATUS reads that had to show CLIPPED and %0d that had to show it clear",
               clip_reads_one - reads_one, clip_reads_zero - reads_zero);
      if (clip_reads_one == reads_one || clip_reads_zero == reads_zero) fail("clip: random traffic did not reach both values of CLIPPED");
      if (clip_timing_checks < 6) fail("clip: the read timing was not checked in every slot");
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
        "clip": test_clip();
        default: fail($sformatf("unknown test %s", name));
      endcase
      wait_edges(4);
      $display("peq: %0d STATUS reads were checked for CLIPPED, %0d had to show it set and %0d clear",
               clip_reads, clip_reads_one, clip_reads_zero);
      $display("peq: %0d ID reads were checked against %h for %0d-bit feedback", identity_reads, ID_HIGH, FB_BITS);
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
    $display("peq: test %s, seed %0d, %0d-bit feedback", test_name, seed, FB_BITS);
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
      "resets": limit = 400000;
      "meeting": limit = 150000;
      "sweep": limit = 250000;
      "extremes": limit = 160000;
      "clip": limit = 80000;
      default: limit = 1000;
    endcase
    wait (cycle >= limit);
    peq_report::fail($sformatf("watchdog: %s still running after %0d clk edges", name, limit));
    peq_report::finish();
  end

endmodule
