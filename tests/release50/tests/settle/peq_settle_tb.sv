// Settling-time testbench

`timescale 1ns / 1ps

module peq_settle_tb;

  localparam real CLK_PERIOD = 6.94;
  localparam real PCLK_PERIOD = 25.0;
  localparam real RESET_LENGTH = 250.0;
  localparam int CAPTURE_WORDS = 256;
  localparam int LOAD_DELAY = 32;
  localparam int LAST_STOP = 3;
  localparam int ERROR_LIMIT = 20;
  localparam int ACCESS_EDGES = 100;

  // Smallest value for correct training, default and largest, then 0 and 1,
  // which both start the capture in the cycle after the load, and 2, the
  // shortest count
  localparam int SETTLE_COUNT = 6;
  localparam int SETTLE_VALUES [SETTLE_COUNT] = '{21, 32, 255, 0, 1, 2};

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] UPDATE_COUNT = 12'h018;
  localparam logic [11:0] MEM_HIGH = 12'h01C;
  localparam logic [11:0] UPDATE_START_TIME = 12'h02C;
  localparam logic [11:0] UPDATE_DONE_TIME = 12'h030;
  localparam logic [11:0] TX_MEM = 12'h400;
  localparam logic [11:0] FB_MEM = 12'h800;

  // STATUS bits
  localparam int CAPTURING = 0;
  localparam int SWAP_PENDING = 1;
  localparam int READ_READY = 6;
  localparam logic [31:0] BUSY_BITS = 32'h0000_001F;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [39:0] tx_in_data = 40'd1;
  logic tx_in_valid = 1'b1;
  logic [47:0] fb_in_data = 48'd1;
  logic [39:0] tx_out_data;
  logic tx_out_valid;
  logic [95:0] rp_in_data = '0;
  logic rp_in_valid = 1'b0;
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    #2.0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Stamp every input word with the number of the clk edge that samples it
  longint edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    tx_in_data <= 40'(edge_count + 2);
    fb_in_data <= 48'(edge_count + 2);
  end

  // Expect the driven words as the capture memories keep them
  function automatic logic [47:0] tx_stimulus(longint stamp);
    return {7'd0, 1'b1, 40'(stamp)};
  endfunction

  function automatic logic [47:0] fb_stimulus(longint stamp);
    return 48'(stamp);
  endfunction

  // Note the edge that releases the core reset
  // The core leaves reset on the second clk edge after rst_n rises, and CYCLE
  // reads 0 in the cycle that this edge starts. While CYCLE reads c the port
  // registers therefore hold the word stamped release_edge + c, which places
  // every capture without the offset measured on capture 1.
  longint release_edge = 0;
  int edges_after_reset = 2;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      edges_after_reset <= 0;
    end else if (edges_after_reset < 2) begin
      edges_after_reset <= edges_after_reset + 1;
      if (edges_after_reset == 1) release_edge <= edge_count + 1;
    end
  end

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
    .clock_cycle(edge_count),
    .request(apb_request),
    .request_write(apb_request_write),
    .request_address(apb_request_address),
    .request_data(apb_request_data),
    .request_keep(1'b0),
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

  // Verdict
  int errors = 0;
  bit finished = 0;

  // Print nothing once the verdict is out, since a process can still run in
  // the time step of $finish
  function automatic void note(string message);
    if (finished) return;
    $display("settle: %s", message);
    $fflush();
  endfunction

  function automatic void finish_run();
    if (finished) return;
    if (errors == 0) begin
      $display("settle: done after %0d clk edges", edge_count);
      $display("BENCH PASS");
    end else begin
      $display("settle: %0d errors", errors);
      $display("BENCH FAIL");
    end
    finished = 1;
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("BENCH FAIL %s (edge %0d)", message, edge_count);
    if (errors >= ERROR_LIMIT) finish_run();
  endfunction

  // Check the release edge at the filter output
  // The reset coefficients pass every word unchanged, so word release_edge
  // leaves as zeros and the next word leaves five edges after it enters.
  int release_checks = 0;

  always @(posedge clk) begin
    if (release_edge > 0 && edge_count == release_edge + 5) begin
      release_checks <= release_checks + 1;
      if (tx_out_valid !== 1'b0 || tx_out_data !== '0) begin
        fail($sformatf("filter output %h, valid %b, after edge %0d, where word %0d leaves as zeros",
                       tx_out_data, tx_out_valid, edge_count, release_edge));
      end
    end
    if (release_edge > 0 && edge_count == release_edge + 6) begin
      release_checks <= release_checks + 1;
      if (tx_out_valid !== 1'b1 || tx_out_data !== 40'(release_edge + 1)) begin
        fail($sformatf("filter output %h, valid %b, after edge %0d, not the first word %0d after the reset",
                       tx_out_data, tx_out_valid, edge_count, release_edge + 1));
      end else begin
        note($sformatf("core reset released on edge %0d, word %0d is the first to leave the filter",
                       release_edge, release_edge + 1));
      end
    end
  end

  // Stop a run that hangs, with a limit that grows once TAPS is known
  longint edge_limit = 20000;

  always @(posedge clk) begin
    if (!finished && edge_count > edge_limit) begin
      fail($sformatf("time-out after %0d clk edges", edge_count));
      finish_run();
    end
  end

  // Register access

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    wait (apb_request === 1'b0 && apb_response === 1'b0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1'b1;
    wait (apb_response === 1'b1);
    read_data = apb_response_data;
    error = apb_response_error;
    apb_request = 1'b0;
    wait (apb_response === 1'b0);
    if (apb_timed_out || apb_unknown || apb_aborted) begin
      fail($sformatf("APB access to %h did not complete", address));
      error = 1'b1;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("read of %h was refused", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("write of %h to %h was refused", data, address));
  endtask

  // STEP at 31 keeps the coefficients close to the reset set
  function automatic logic [31:0] control_word(bit cont, int settle);
    logic [31:0] value;
    value = '0;
    value[0] = cont;
    value[12:8] = 5'd31;
    value[23:16] = 8'(settle);
    return value;
  endfunction

  // Measurements
  int taps = 0;
  longint period = 0;
  bit anchored = 0;
  longint stamp_offset = 0;
  longint period_seen = 0;
  int intervals = 0;
  int placed = 0;

  // Keep the value farthest from its target, the first one on a tie
  function automatic longint farther(longint value, longint kept, longint target, bit first);
    longint value_distance;
    longint kept_distance;
    if (first) return value;
    value_distance = (value > target) ? value - target : target - value;
    kept_distance = (kept > target) ? kept - target : target - kept;
    return (value_distance > kept_distance) ? value : kept;
  endfunction

  task automatic read_identity();
    logic [31:0] id;
    bit error;
    apb_access(1'b0, ID, '0, id, error);
    if (error) begin
      fail("ID read was refused");
      finish_run();
      return;
    end
    if ($isunknown(id) || id[31:8] !== 24'h5045_02) begin
      fail($sformatf("ID reads %h", id));
      finish_run();
      return;
    end
    taps = int'(id[7:0]);
    if (taps < 6 || taps > 10) begin
      fail($sformatf("ID gives TAPS %0d, outside 6 to 10", taps));
      finish_run();
      return;
    end
    period = 256 * taps;
    note($sformatf("ID %h, TAPS %0d, one update every %0d cycles", id, taps, period));
  endtask

  // Place the capture in the read pair among the stimulus words
  // Word 0 of the transmit memory names the stimulus word that began the
  // capture, and every later word of both memories must follow it in order.
  task automatic place_capture(input int settle, input int capture, input longint cycle);
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] tx_word;
    logic [47:0] fb_word;
    longint first;
    longint expected;
    int wrong;

    if (release_edge <= 0) begin
      fail($sformatf("SETTLE %0d: capture %0d cannot be placed, the reset release was not seen", settle, capture));
      return;
    end

    // Read every word of both memories, with the time-out moved past the reads
    edge_limit += longint'(CAPTURE_WORDS) * 4 * ACCESS_EDGES;
    first = 0;
    wrong = 0;
    for (int n = 0; n < CAPTURE_WORDS && !finished; n++) begin
      read_register(TX_MEM + 12'(4 * n), low);
      read_register(MEM_HIGH, high);
      tx_word = {high[15:0], low};
      read_register(FB_MEM + 12'(4 * n), low);
      read_register(MEM_HIGH, high);
      fb_word = {high[15:0], low};
      if (n == 0) first = longint'(tx_word[39:0]);
      if (tx_word !== tx_stimulus(first + n) || fb_word !== fb_stimulus(first + n)) begin
        if (wrong == 0) begin
          fail($sformatf("SETTLE %0d: capture %0d word %0d holds TX %h and FB %h, not stimulus word %0d",
                         settle, capture, n, tx_word, fb_word, first + n));
        end
        wrong++;
      end
    end
    if (finished) return;
    if (wrong > 1) fail($sformatf("SETTLE %0d: capture %0d has %0d words out of order", settle, capture, wrong));

    // Compare the first word with the reset rule
    expected = release_edge + cycle;
    placed++;
    note($sformatf("SETTLE %0d: capture %0d holds stimulus words %0d to %0d, cycle %0d gives word %0d",
                   settle, capture, first, first + CAPTURE_WORDS - 1, cycle, expected));
    if (first != expected) begin
      fail($sformatf("SETTLE %0d: capture %0d begins on stimulus word %0d, %0d from word %0d of cycle %0d",
                     settle, capture, first, first - expected, expected, cycle));
    end
  endtask

  // Run the sequencer until the capture after load `stop` has ended, then
  // clear CONT. The running update finishes and loads, and that capture swaps
  // in as the read pair, where it can be read.
  //
  // Captures are timed by their contents. Every input word carries the number
  // of the edge that samples it, so feedback word 0 names the cycle in which
  // the capture wrote it. UPDATE_START_TIME and UPDATE_DONE_TIME are CYCLE
  // values taken in the core, so the APB latency enters neither. Capture 1
  // writes its first word in the cycle of the first read of update 0, which
  // ties edge numbers to CYCLE, and the run with stop -1 keeps it. Each
  // capture is then placed again from the reset release, because a fault that
  // moves every capture alike also moves that tie.
  task automatic run_continuous(input int settle, input int stop, inout longint delay_seen,
                                inout int delays);
    logic [31:0] control;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] start_before;
    logic [31:0] last_start;
    logic [15:0] count_base;
    logic [7:0] capture_base;
    logic [7:0] swaps;
    longint load_time [LAST_STOP + 2];
    longint first_stamp;
    longint last_stamp;
    longint tx_stamp;
    longint run_limit;
    int loads;
    bit cleared;
    string load_text;

    // Check the block is idle
    read_register(STATUS, status);
    if ((status & BUSY_BITS) != 0) fail($sformatf("SETTLE %0d: STATUS %h before the run", settle, status));
    capture_base = status[23:16];
    read_register(UPDATE_COUNT, data);
    count_base = data[15:0];
    read_register(UPDATE_START_TIME, start_before);

    // Start the sequencer
    control = control_word(0, settle);
    write_register(CTRL, control | 32'h1);
    run_limit = edge_count + longint'(stop + 4) * period + 4000;
    loads = 0;
    cleared = 0;
    load_text = "";

    // Record each load and clear CONT once the wanted capture has ended
    while (!finished) begin
      read_register(UPDATE_COUNT, data);
      if (data[15:0] != count_base + 16'(loads)) begin
        if (data[15:0] != count_base + 16'(loads + 1)) begin
          fail($sformatf("SETTLE %0d: UPDATE_COUNT went from %0d to %0d", settle, count_base + 16'(loads), data[15:0]));
        end
        if (loads >= stop + 2) begin
          fail($sformatf("SETTLE %0d: a load after the update that CONT should have ended", settle));
          break;
        end
        read_register(UPDATE_DONE_TIME, data);
        load_time[loads] = longint'(data);
        load_text = {load_text, $sformatf(" %0d", data)};
        loads++;
      end

      if (cleared) begin
        read_register(STATUS, status);
        if ((status & BUSY_BITS) == 0 && loads == stop + 2) break;
      end else if (loads == stop + 1) begin
        read_register(UPDATE_START_TIME, data);
        read_register(STATUS, status);
        if (data != start_before && status[SWAP_PENDING] && !status[CAPTURING]) begin
          write_register(CTRL, control);
          cleared = 1;
        end
      end

      // Stop the bench here, because the sequencer may still run
      if (edge_count > run_limit) begin
        fail($sformatf("SETTLE %0d: the run to load %0d did not end, %0d loads seen", settle, stop, loads));
        finish_run();
        return;
      end
    end
    if (finished) return;

    // Read the times and the capture left in the read pair
    read_register(UPDATE_START_TIME, last_start);
    read_register(STATUS, status);
    swaps = status[23:16] - capture_base;
    if (swaps != 8'(stop + 3)) fail($sformatf("SETTLE %0d: %0d swaps in a run of %0d updates", settle, swaps, stop + 2));
    if (!status[READ_READY]) fail($sformatf("SETTLE %0d: read pair not ready, STATUS %h", settle, status));
    read_register(FB_MEM, data);
    first_stamp = longint'(data);
    read_register(FB_MEM + 12'(4 * (CAPTURE_WORDS - 1)), data);
    last_stamp = longint'(data);
    read_register(TX_MEM, data);
    tx_stamp = longint'(data);
    if (last_stamp - first_stamp != CAPTURE_WORDS - 1) begin
      fail($sformatf("SETTLE %0d: capture words 0 and 255 hold edges %0d and %0d", settle, first_stamp, last_stamp));
    end
    if (tx_stamp != first_stamp) begin
      fail($sformatf("SETTLE %0d: word 0 holds edge %0d in TX and %0d in FB", settle, tx_stamp, first_stamp));
    end

    // Check the cadence
    for (int k = 0; k + 1 < loads; k++) begin
      longint interval;
      interval = load_time[k + 1] - load_time[k];
      period_seen = farther(interval, period_seen, period, intervals == 0);
      intervals++;
      if (interval != period) begin
        fail($sformatf("SETTLE %0d: loads %0d and %0d are %0d cycles apart, not %0d", settle, k, k + 1, interval, period));
      end
    end
    if (longint'(load_time[loads - 1]) - longint'(last_start) != period - 1 + LOAD_DELAY) begin
      fail($sformatf("SETTLE %0d: the last load came %0d cycles after its first read", settle,
                     longint'(load_time[loads - 1]) - longint'(last_start)));
    end

    // Check the capture start
    if (stop < 0) begin
      longint offset;
      offset = first_stamp - longint'(last_start);
      note($sformatf("SETTLE %0d: capture 1 starts at edge %0d, update 0 reads from cycle %0d, load at%s",
                     settle, first_stamp, last_start, load_text));
      if (!anchored) begin
        anchored = 1;
        stamp_offset = offset;
      end else if (offset != stamp_offset) begin
        fail($sformatf("SETTLE %0d: capture 1 starts %0d cycles from the first read of update 0", settle, offset - stamp_offset));
      end
      place_capture(settle, 1, longint'(last_start));
    end else begin
      longint start;
      longint delay;
      longint expected;
      start = first_stamp - stamp_offset;
      delay = start - load_time[stop];
      expected = (settle < 2) ? 1 : settle;
      delay_seen = farther(delay, delay_seen, expected, delays == 0);
      delays++;
      note($sformatf("SETTLE %0d: loads at%s, capture %0d starts at cycle %0d, %0d after load %0d",
                     settle, load_text, stop + 2, start, delay, stop));
      if (delay != expected) begin
        fail($sformatf("SETTLE %0d: capture %0d starts %0d cycles after load %0d, not %0d", settle, stop + 2, delay, stop, expected));
      end
      place_capture(settle, stop + 2, load_time[stop] + expected);
    end
  endtask

  task automatic check_settle(input int settle);
    logic [31:0] data;
    longint delay_seen;
    int delays;

    // Set SETTLE with the sequencer stopped
    write_register(CTRL, control_word(0, settle));
    read_register(CTRL, data);
    if (data != control_word(0, settle)) fail($sformatf("CTRL reads %h after a write of %h", data, control_word(0, settle)));

    // Run to each stop in turn
    delay_seen = 0;
    delays = 0;
    for (int stop = -1; stop <= LAST_STOP && !finished; stop++) begin
      run_continuous(settle, stop, delay_seen, delays);
    end
    if (finished) return;
    if (delays == 0) begin
      fail($sformatf("SETTLE %0d: no capture was timed", settle));
      return;
    end
    $display("FIGURE settle_%0d_capture_delay_cycles %0d", settle, delay_seen);
  endtask

  // Test sequence
  initial begin
    // Reset both domains with the clocks running
    repeat (3) @(posedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (16) @(posedge pclk);

    // Size the runs from TAPS
    read_identity();
    if (!finished) begin
      edge_limit = edge_count + longint'(SETTLE_COUNT) * 24 * period + 20000;

      // Check every SETTLE value
      for (int i = 0; i < SETTLE_COUNT && !finished; i++) begin
        note($sformatf("SETTLE %0d", SETTLE_VALUES[i]));
        check_settle(SETTLE_VALUES[i]);
      end

      if (!finished) begin
        if (intervals == 0) fail("no load interval was measured");
        else $display("FIGURE update_period_cycles %0d", period_seen);
        if (release_checks != 2) fail("the filter output after the reset release was not checked");
        if (placed != SETTLE_COUNT * (LAST_STOP + 2)) fail($sformatf("%0d captures placed from the reset release", placed));
        else note($sformatf("%0d captures placed from the reset release on edge %0d", placed, release_edge));
      end
    end
    finish_run();
  end

endmodule
