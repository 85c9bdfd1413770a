// Register file and command decoder

module peq_regs #(
    parameter int TAPS = 8,
    parameter int FB_BITS = 12,
    localparam int FB_WORD = 4 * FB_BITS,
    localparam int SUM_BITS = FB_BITS + 10,
    localparam int GAIN_BITS = FB_BITS > 12 ? 3 : 2
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic                 req_valid,
    input  logic                 req_write,
    input  logic [11:0]          req_addr,
    input  logic [31:0]          req_wdata,
    output logic                 rsp_valid,
    output logic [31:0]          rsp_rdata,
    output logic                 rsp_err,

    output logic                 cont,
    output logic                 hold,
    output logic [GAIN_BITS-1:0] gain,
    output logic [4:0]           step,
    output logic [7:0]           settle,
    output logic [5:0]           delay,

    output logic                 trigger_command,
    output logic                 search_start,
    output logic                 update_command,
    output logic                 load_request,
    output logic                 w_write,
    output logic [3:0]           w_index,
    output logic [15:0]          w_data,
    output logic                 window_request_tx,
    output logic                 window_request_fb,
    output logic [7:0]           window_addr,
    input  logic                 window_answer,
    input  logic                 window_error,

    input  logic                 capturing,
    input  logic                 swap_pending,
    input  logic                 capture_busy,
    input  logic                 read_pair,
    input  logic                 read_ready,
    input  logic [7:0]           capture_count,
    input  logic                 update_first_read,
    input  logic                 updating,
    input  logic                 update_loaded,
    input  logic                 load_pending,
    input  logic                 coef_load,
    input  logic                 search_result_valid,
    input  logic [5:0]           search_lag,
    input  logic [SUM_BITS-1:0]  search_peak,
    input  logic [16*TAPS-1:0]   weights,
    input  logic [8*TAPS-1:0]    active_coef,
    input  logic [47:0]          tx_rdata,
    input  logic [FB_WORD-1:0]   fb_rdata,
    input  logic                 fir_clip
);

    // Version 2 adds STATUS.CLIPPED, and version 0x14 names the 14-bit derivative
    localparam logic [7:0] VERSION = FB_BITS == 14 ? 8'h14 : 8'h02;
    localparam logic [GAIN_BITS-1:0] GAIN_LIMIT = GAIN_BITS'(FB_BITS - 10);

    // Decode the word address
    logic [9:0] word;
    logic [3:0] coef_index;
    logic       coef_mapped;
    logic       is_ctrl;
    logic       is_cmd;
    logic       is_status;
    logic       is_delay;
    logic       is_coef;
    logic       is_active;
    logic       is_tx_memory;
    logic       is_fb_memory;

    assign word = req_addr[11:2];
    assign coef_index = word[3:0];
    assign coef_mapped = 32'(coef_index) < TAPS;
    assign is_ctrl = word == 10'h001;
    assign is_cmd = word == 10'h002;
    assign is_status = word == 10'h003;
    assign is_delay = word == 10'h004;
    assign is_coef = (word[9:4] == 6'h01) & coef_mapped;
    assign is_active = (word[9:4] == 6'h02) & coef_mapped;
    assign is_tx_memory = word[9:8] == 2'b01;
    assign is_fb_memory = word[9:8] == 2'b10;

    // Declare the register state
    logic                searching;
    logic                trig_dropped_flag;
    logic                search_done_flag;
    logic                update_done_flag;
    logic                clipped_flag;
    logic [SUM_BITS-1:0] peak;
    logic [15:0]         update_count;
    logic [FB_WORD-33:0] mem_high;
    logic [31:0]         cycle;
    logic [31:0]         search_start_time;
    logic [31:0]         search_done_time;
    logic [31:0]         update_start_time;
    logic [31:0]         update_done_time;

    // Select the register read value
    logic [31:0] status;
    logic [15:0] coef_value;
    logic [7:0]  active_value;
    logic [31:0] read_value;
    logic        register_readable;

    assign status = {8'd0, capture_count, 4'd0, clipped_flag, update_done_flag, search_done_flag, trig_dropped_flag,
                     1'b0, read_ready, read_pair, load_pending, updating, searching, swap_pending, capturing};
    always_comb begin
        coef_value = 16'd0;
        active_value = 8'd0;
        for (int k = 0; k < TAPS; k++) begin
            if (coef_index == 4'(k)) begin
                coef_value = weights[16 * k +: 16];
                active_value = active_coef[8 * k +: 8];
            end
        end
    end

    always_comb begin
        register_readable = 1'b1;
        case (word)
            10'h000: read_value = {16'h5045, VERSION, 8'(TAPS)};
            10'h001: read_value = {8'd0, settle, 3'd0, step, 4'(gain), 2'd0, hold, cont};
            10'h003: read_value = status;
            10'h004: read_value = {26'd0, delay};
            10'h005: read_value = 32'(signed'(peak));
            10'h006: read_value = {16'd0, update_count};
            10'h007: read_value = 32'(mem_high);
            10'h008: read_value = cycle;
            10'h009: read_value = search_start_time;
            10'h00a: read_value = search_done_time;
            10'h00b: read_value = update_start_time;
            10'h00c: read_value = update_done_time;
            default: begin
                register_readable = is_coef | is_active;
                if (is_coef) begin
                    read_value = {{16{coef_value[15]}}, coef_value};
                end else begin
                    read_value = {{24{active_value[7]}}, active_value};
                end
            end
        endcase
    end

    // Check the request against the engines
    logic                 engine_free;
    logic                 new_cont;
    logic                 new_hold;
    logic [GAIN_BITS-1:0] new_gain;
    logic                 ctrl_refused;
    logic [3:0]           command;
    logic                 command_single;
    logic                 command_refused;

    assign engine_free = ~cont & read_ready & ~capture_busy & ~searching & ~updating;
    assign new_cont = req_wdata[0];
    assign new_hold = req_wdata[1];
    // GAIN takes bits 5:4 with 12-bit feedback, where bit 6 stays reserved
    // and ignored, and bits 6:4 with 14-bit feedback.
    assign new_gain = req_wdata[4 +: GAIN_BITS];
    assign ctrl_refused = (new_gain > GAIN_LIMIT)
                        | (new_hold & (cont | new_cont))
                        | (new_cont & ~cont & (hold | capture_busy | searching | updating));
    assign command = req_wdata[3:0];
    assign command_single = (command == 4'b0001) | (command == 4'b0010) | (command == 4'b0100) | (command == 4'b1000);

    always_comb begin
        case (command)
            4'b0001: command_refused = cont;
            4'b0010: command_refused = ~engine_free;
            4'b0100: command_refused = ~engine_free;
            default: command_refused = cont | updating;
        endcase
    end

    // Accept or refuse the request
    // Capture memory reads are answered by the capture unit, which knows
    // whether an engine reads the pair in the cycle of the read.
    logic write_request;
    logic read_request;
    logic window_read;
    logic command_accepted;
    logic ctrl_accepted;
    logic delay_accepted;
    logic coef_accepted;
    logic refused;

    assign write_request = req_valid & req_write;
    assign read_request = req_valid & ~req_write;
    assign command_accepted = is_cmd & command_single & ~command_refused;
    assign ctrl_accepted = is_ctrl & ~ctrl_refused;
    assign window_read = read_request & (is_tx_memory | is_fb_memory);
    // Continuous mode owns DELAY and the weights, so software writes to them
    // are refused there; this also keeps them out of the first update's start.
    assign delay_accepted = is_delay & ~cont & ~searching & ~updating;
    assign coef_accepted = is_coef & ~cont & ~updating;

    always_comb begin
        if (req_write) begin
            refused = ~(command_accepted | ctrl_accepted | is_status | delay_accepted | coef_accepted);
        end else begin
            refused = ~register_readable;
        end
    end

    // Issue the commands and engine writes
    logic command_write;
    logic ctrl_write;
    logic delay_write;

    assign command_write = write_request & command_accepted;
    assign trigger_command = command_write & command[0];
    assign search_start = command_write & command[1];
    assign update_command = command_write & command[2];
    assign load_request = command_write & command[3];
    assign ctrl_write = write_request & ctrl_accepted;
    assign delay_write = write_request & delay_accepted;
    assign w_write = write_request & coef_accepted;
    assign w_index = coef_index;
    assign w_data = req_wdata[15:0];

    // Pass capture memory reads to the capture unit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_request_tx <= 1'b0;
            window_request_fb <= 1'b0;
        end else begin
            window_request_tx <= window_read & is_tx_memory;
            window_request_fb <= window_read & is_fb_memory;
        end
    end

    assign window_addr = word[7:0];

    // Write the control register
    logic ctrl_clk;

    peq_clock_gate u_ctrl_gate (
        .clk       (clk),
        .enable    (ctrl_write),
        .scan_en   (scan_en),
        .gated_clk (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk or negedge rst_n) begin
        if (!rst_n) begin
            cont <= 1'b0;
            hold <= 1'b0;
            gain <= '0;
            step <= 5'd0;
            settle <= 8'd32;
        end else begin
            cont <= new_cont;
            hold <= new_hold;
            gain <= new_gain;
            step <= req_wdata[12:8];
            settle <= req_wdata[23:16];
        end
    end

    // Write the delay and keep the search state and the STATUS flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay <= 6'd0;
            searching <= 1'b0;
            trig_dropped_flag <= 1'b0;
            search_done_flag <= 1'b0;
            update_done_flag <= 1'b0;
            clipped_flag <= 1'b0;
        end else begin
            if (search_result_valid) begin
                delay <= search_lag;
            end else if (delay_write) begin
                delay <= req_wdata[5:0];
            end
            searching <= search_start | (searching & ~search_result_valid);
            trig_dropped_flag <= (trigger_command & capture_busy) | (trig_dropped_flag & ~(write_request & is_status & req_wdata[8]));
            search_done_flag <= search_result_valid | (search_done_flag & ~(write_request & is_status & req_wdata[9]));
            update_done_flag <= update_loaded | (update_done_flag & ~(write_request & is_status & req_wdata[10]));
            clipped_flag <= fir_clip | (clipped_flag & ~(write_request & is_status & req_wdata[11]));
        end
    end

    // Keep the search peak
    logic        peak_clk;

    peq_clock_gate u_peak_gate (
        .clk       (clk),
        .enable    (search_result_valid),
        .scan_en   (scan_en),
        .gated_clk (peak_clk)
    );

    always_ff @(posedge peak_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak <= '0;
        end else begin
            peak <= search_peak;
        end
    end

    // Count the loaded updates
    logic        update_count_clk;

    peq_clock_gate u_update_count_gate (
        .clk       (clk),
        .enable    (update_loaded),
        .scan_en   (scan_en),
        .gated_clk (update_count_clk)
    );

    always_ff @(posedge update_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_count <= 16'd0;
        end else begin
            update_count <= update_count + 16'd1;
        end
    end

    // Count cycles since the reset
    // The high half steps one cycle after the low half reaches 0xfffe, from a
    // registered carry, to keep the 32-bit increment out of one cycle.
    logic [15:0] cycle_low;
    logic [15:0] cycle_high;
    logic        low_carry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_low <= 16'd0;
            cycle_high <= 16'd0;
            low_carry <= 1'b0;
        end else begin
            cycle_low <= cycle_low + 16'd1;
            low_carry <= cycle_low == 16'hfffe;
            if (low_carry) begin
                cycle_high <= cycle_high + 16'd1;
            end
        end
    end

    assign cycle = {cycle_high, cycle_low};

    // Mark the first read of a search
    logic search_first_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_first_read <= 1'b0;
        end else begin
            search_first_read <= search_start;
        end
    end

    // Stamp the engine events
    logic        search_start_clk;
    logic        search_done_clk;
    logic        update_start_clk;
    logic        update_done_clk;

    peq_clock_gate u_search_start_gate (
        .clk       (clk),
        .enable    (search_first_read),
        .scan_en   (scan_en),
        .gated_clk (search_start_clk)
    );

    peq_clock_gate u_search_done_gate (
        .clk       (clk),
        .enable    (search_result_valid),
        .scan_en   (scan_en),
        .gated_clk (search_done_clk)
    );

    peq_clock_gate u_update_start_gate (
        .clk       (clk),
        .enable    (update_first_read),
        .scan_en   (scan_en),
        .gated_clk (update_start_clk)
    );

    peq_clock_gate u_update_done_gate (
        .clk       (clk),
        .enable    (coef_load),
        .scan_en   (scan_en),
        .gated_clk (update_done_clk)
    );

    always_ff @(posedge search_start_clk or negedge rst_n) begin
        if (!rst_n) begin
            search_start_time <= 32'd0;
        end else begin
            search_start_time <= cycle;
        end
    end

    always_ff @(posedge search_done_clk or negedge rst_n) begin
        if (!rst_n) begin
            search_done_time <= 32'd0;
        end else begin
            search_done_time <= cycle;
        end
    end

    always_ff @(posedge update_start_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_start_time <= 32'd0;
        end else begin
            update_start_time <= cycle;
        end
    end

    always_ff @(posedge update_done_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_done_time <= 32'd0;
        end else begin
            update_done_time <= cycle;
        end
    end

    // Take the window word from the bus of its memory
    logic               window_fb;
    logic [FB_WORD-1:0] window_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_fb <= 1'b0;
        end else if (window_read) begin
            window_fb <= is_fb_memory;
        end
    end

    assign window_word = window_fb ? fb_rdata : FB_WORD'(tx_rdata);

    // Latch the high half of the window word
    logic mem_high_clk;

    peq_clock_gate u_mem_high_gate (
        .clk       (clk),
        .enable    (window_answer & ~window_error),
        .scan_en   (scan_en),
        .gated_clk (mem_high_clk)
    );

    always_ff @(posedge mem_high_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_high <= '0;
        end else begin
            mem_high <= window_word[FB_WORD-1:32];
        end
    end

    // Return the response
    logic rsp_clk;

    peq_clock_gate u_rsp_gate (
        .clk       (clk),
        .enable    (req_valid | window_answer),
        .scan_en   (scan_en),
        .gated_clk (rsp_clk)
    );

    always_ff @(posedge rsp_clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_rdata <= 32'd0;
        end else if (window_answer && !window_error) begin
            rsp_rdata <= window_word[31:0];
        end else if (read_request && !refused) begin
            rsp_rdata <= read_value;
        end else begin
            rsp_rdata <= 32'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_err <= 1'b0;
        end else begin
            rsp_valid <= (req_valid & ~window_read) | window_answer;
            rsp_err <= (req_valid & ~window_read & refused) | (window_answer & window_error);
        end
    end

    // Tie off the unused request bits
    logic unused_bits;

    assign unused_bits = ^{req_addr[1:0], req_wdata[31:24]};

endmodule
