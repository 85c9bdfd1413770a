// Block LMS coefficient update

module peq_lms #(
    parameter int TAPS = 8,
    parameter int FB_BITS = 12,
    localparam int FB_WORD = 4 * FB_BITS,
    localparam int GAIN_BITS = FB_BITS > 12 ? 3 : 2
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 start,
    input  logic [5:0]           delay,
    input  logic [GAIN_BITS-1:0] gain,
    input  logic [4:0]           step,
    output logic                 reading,
    output logic                 busy,
    output logic                 shadow_valid,
    output logic [8*TAPS-1:0]    shadow_coef,
    output logic [16*TAPS-1:0]   weights,
    input  logic                 w_write,
    input  logic [3:0]           w_index,
    input  logic [15:0]          w_data,
    input  logic                 load_request,
    output logic                 rd_en,
    output logic [7:0]           rd_fb_addr,
    output logic                 rd_tx_en,
    output logic [7:0]           rd_tx_addr,
    output logic                 rd_last,
    input  logic [FB_WORD-1:0]   fb_rdata,
    input  logic [47:0]          tx_rdata
);

    // The tap sample of phase p lies up to TAPS + 2 samples before the
    // newest transmit word, so the window holds enough words to reach it.
    localparam int WINDOW_WORDS = (TAPS + 5) / 4 + 1;
    localparam int NEWEST = 4 * (WINDOW_WORDS - 1);
    localparam logic [3:0] LAST_TAP = 4'(TAPS - 1);

    // Size the error, the gradient and the weight sum from the feedback width
    localparam int ERROR_BITS = FB_BITS + 1;
    localparam int GRADIENT_BITS = FB_BITS + 20;
    localparam int WEIGHT_SUM_BITS = GRADIENT_BITS + 1;

    // Take the update settings
    logic [3:0]           delay_words;
    logic [1:0]           delay_samples;
    logic [GAIN_BITS-1:0] update_gain;
    logic [4:0]           update_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_words <= 4'd0;
            delay_samples <= 2'd0;
            update_gain <= '0;
            update_step <= 5'd0;
        end else if (start) begin
            delay_words <= delay[5:2];
            delay_samples <= delay[1:0];
            update_gain <= gain;
            update_step <= step;
        end
    end

    // Step through the read addresses
    logic [3:0] tap;
    logic [7:0] word;
    logic [8:0] tx_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            tap <= 4'd0;
            word <= 8'd0;
            tx_index <= 9'd0;
        end else if (start) begin
            reading <= 1'b1;
            tap <= 4'd0;
            word <= 8'd0;
            tx_index <= 9'd0 - {5'd0, delay[5:2]};
        end else if (reading) begin
            word <= word + 8'd1;
            if (word == 8'd255) begin
                tap <= tap + 4'd1;
                tx_index <= 9'd0 - {5'd0, delay_words};
                reading <= tap != LAST_TAP;
            end else begin
                tx_index <= tx_index + 9'd1;
            end
        end
    end

    assign rd_en = reading;
    assign rd_fb_addr = word;
    assign rd_tx_en = reading & ~tx_index[8];
    assign rd_tx_addr = tx_index[7:0];
    assign rd_last = reading & (tap == LAST_TAP) & (word == 8'd255);

    // Delay the read flags to each stage
    logic valid_1;
    logic valid_2;
    logic valid_3;
    logic valid_4;
    logic valid_5;
    logic first_1;
    logic first_2;
    logic first_3;
    logic first_4;
    logic first_5;
    logic last_1;
    logic last_2;
    logic last_3;
    logic last_4;
    logic last_5;
    logic tx_en_1;
    logic tx_en_2;
    logic gradient_load;
    logic drain_shift;
    logic drain_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            first_1 <= 1'b0;
            first_2 <= 1'b0;
            first_3 <= 1'b0;
            first_4 <= 1'b0;
            first_5 <= 1'b0;
            last_1 <= 1'b0;
            last_2 <= 1'b0;
            last_3 <= 1'b0;
            last_4 <= 1'b0;
            last_5 <= 1'b0;
            tx_en_1 <= 1'b0;
            tx_en_2 <= 1'b0;
            gradient_load <= 1'b0;
            drain_shift <= 1'b0;
            drain_write <= 1'b0;
        end else begin
            valid_1 <= reading;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            first_1 <= word == 8'd0;
            first_2 <= first_1;
            first_3 <= first_2;
            first_4 <= first_3;
            first_5 <= first_4;
            last_1 <= word == 8'd255;
            last_2 <= last_1;
            last_3 <= last_2;
            last_4 <= last_3;
            last_5 <= last_4;
            tx_en_1 <= rd_tx_en;
            tx_en_2 <= tx_en_1;
            gradient_load <= valid_5 & last_5;
            drain_shift <= gradient_load;
            drain_write <= drain_shift;
        end
    end

    // Gate the window and the multiply-accumulates
    // Every gate stays open until the first edge after reset, so that the
    // gated registers also reset on a clock edge where a simulation never
    // sees rst_n fall.
    logic reset_released;
    logic datapath_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_released <= 1'b0;
        end else begin
            reset_released <= 1'b1;
        end
    end

    peq_clock_gate datapath_gate (
        .clk       (clk),
        .enable    (valid_2 | valid_3 | valid_4 | valid_5 | ~reset_released),
        .scan_en   (scan_en),
        .gated_clk (datapath_clk)
    );

    // Register the feedback word and shift the transmit window
    // The newest word fills the top of the window. Older words are cleared at
    // the start of each tap pass, because they lie before the capture.
    logic [FB_WORD-1:0]         feedback;
    logic [40*WINDOW_WORDS-1:0] window;
    logic [1:0]                 error_offset;
    logic [GAIN_BITS-1:0]       error_gain;
    logic [3:0]                 tap_offset;

    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            feedback <= '0;
            window <= '0;
        end else if (valid_2) begin
            feedback <= fb_rdata;
            window[40*WINDOW_WORDS-1 -: 40] <= tx_en_2 ? tx_rdata[39:0] : 40'd0;
            if (first_2) begin
                window[40*WINDOW_WORDS-41:0] <= '0;
            end else begin
                window[40*WINDOW_WORDS-41:0] <= window[40*WINDOW_WORDS-1:40];
            end
        end
    end

    // Select the pass offsets with its first word
    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_offset <= 2'd0;
            error_gain <= '0;
            tap_offset <= 4'd0;
        end else if (valid_2 && first_2) begin
            error_offset <= delay_samples;
            error_gain <= update_gain;
            tap_offset <= {2'd0, delay_samples} + tap;
        end
    end

    // Form the error and pick the tap sample of each phase
    logic [3:0][ERROR_BITS-1:0] error;
    logic [3:0][9:0]            tap_sample;
    logic [GRADIENT_BITS-1:0]   gradient;

    for (genvar p = 0; p < 4; p++) begin : phase
        logic signed [9:0]            aligned;
        logic signed [9:0]            delayed;
        logic signed [ERROR_BITS-1:0] scaled;
        logic signed [ERROR_BITS-1:0] measured;
        logic signed [ERROR_BITS-1:0] phase_error;
        logic signed [9:0]            phase_sample;

        always_comb begin
            aligned = 10'sd0;
            for (int b = 0; b < 4; b++) begin
                if (error_offset == 2'(b)) begin
                    aligned = window[10 * (NEWEST + p - b) +: 10];
                end
            end
            delayed = 10'sd0;
            for (int s = 0; s <= TAPS + 2; s++) begin
                if (tap_offset == 4'(s)) begin
                    delayed = window[10 * (NEWEST + p - s) +: 10];
                end
            end
        end

        assign scaled = ERROR_BITS'(aligned) <<< error_gain;
        assign measured = ERROR_BITS'(signed'(feedback[FB_BITS * p +: FB_BITS]));

        always_ff @(posedge datapath_clk or negedge rst_n) begin
            if (!rst_n) begin
                phase_error <= '0;
                phase_sample <= 10'sd0;
            end else if (valid_3) begin
                phase_error <= scaled - measured;
                phase_sample <= delayed;
            end
        end

        assign error[p] = phase_error;
        assign tap_sample[p] = phase_sample;
    end

    peq_lms_gradient #(
        .ERROR_BITS    (ERROR_BITS),
        .GRADIENT_BITS (GRADIENT_BITS)
    ) multiply_accumulate (
        .clk               (datapath_clk),
        .rst_n             (rst_n),
        .product_enable    (valid_4),
        .accumulate_enable (valid_5),
        .clear             (first_5),
        .error             (error),
        .sample            (tap_sample),
        .gradient          (gradient)
    );

    // Gate the gradient drain
    logic drain_clk;

    peq_clock_gate drain_gate (
        .clk       (clk),
        .enable    (gradient_load | drain_shift | ~reset_released),
        .scan_en   (scan_en),
        .gated_clk (drain_clk)
    );

    // Shift one gradient by the step
    // The gradient is shifted to one bit above the result, and that bit is
    // added as a carry into the weight, which rounds half up. A step of 0
    // passes the gradient unchanged. The step is taken with the first tap's
    // gradient, because a start in the cycle after the last read replaces
    // update_step before the last tap drains.
    logic signed [GRADIENT_BITS-1:0] drain_value;
    logic [4:0]                      drain_shift_amount;
    logic                            drain_rounding;
    logic [3:0]                      drain_tap;

    always_ff @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_value <= '0;
            drain_shift_amount <= 5'd0;
            drain_rounding <= 1'b0;
        end else begin
            if (gradient_load) begin
                drain_value <= gradient;
            end else if (drain_shift && drain_rounding) begin
                drain_value <= drain_value >>> drain_shift_amount;
            end
            if (gradient_load && drain_tap == 4'd0) begin
                drain_shift_amount <= update_step - 5'd1;
                drain_rounding <= update_step != 5'd0;
            end
        end
    end

    // Add the step to the weight and saturate
    logic signed [15:0]                current_weight;
    logic signed [GRADIENT_BITS-1:0]   step_value;
    logic                              round_carry;
    logic signed [WEIGHT_SUM_BITS-1:0] weight_sum;
    logic signed [15:0]                updated_weight;

    always_comb begin
        current_weight = 16'sd0;
        for (int k = 0; k < TAPS; k++) begin
            if (drain_tap == 4'(k)) begin
                current_weight = weights[16 * k +: 16];
            end
        end
    end

    assign step_value = drain_rounding ? drain_value >>> 1 : drain_value;
    assign round_carry = drain_rounding & drain_value[0];
    assign weight_sum = WEIGHT_SUM_BITS'(current_weight) + WEIGHT_SUM_BITS'(step_value) + WEIGHT_SUM_BITS'(round_carry);

    always_comb begin
        if (weight_sum > WEIGHT_SUM_BITS'(32'sd32767)) begin
            updated_weight = 16'sh7fff;
        end else if (weight_sum < WEIGHT_SUM_BITS'(-32'sd32768)) begin
            updated_weight = 16'sh8000;
        end else begin
            updated_weight = weight_sum[15:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_tap <= 4'd0;
        end else if (drain_write) begin
            drain_tap <= drain_tap == LAST_TAP ? 4'd0 : drain_tap + 4'd1;
        end
    end

    // Count out the fixed shadow latency
    logic [4:0] shadow_timer;
    logic       shadow_load;
    logic       update_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_timer <= 5'd0;
            update_done <= 1'b0;
            shadow_valid <= 1'b0;
        end else begin
            if (rd_last) begin
                shadow_timer <= 5'd1;
            end else if (shadow_timer != 5'd0) begin
                shadow_timer <= shadow_timer + 5'd1;
            end
            update_done <= shadow_timer == 5'd31;
            shadow_valid <= shadow_load;
        end
    end

    assign shadow_load = load_request | (shadow_timer == 5'd31);
    assign busy = reading | (shadow_timer != 5'd0) | update_done;

    // Gate the weights and the shadow bank
    logic weight_clk;
    logic shadow_clk;

    peq_clock_gate weight_gate (
        .clk       (clk),
        .enable    (drain_write | w_write | ~reset_released),
        .scan_en   (scan_en),
        .gated_clk (weight_clk)
    );

    peq_clock_gate shadow_gate (
        .clk       (clk),
        .enable    (shadow_load | ~reset_released),
        .scan_en   (scan_en),
        .gated_clk (shadow_clk)
    );

    // Write the weights and round them into the shadow bank
    for (genvar k = 0; k < TAPS; k++) begin : coefficient
        localparam logic [15:0] WEIGHT_RESET = k == 0 ? 16'h4000 : 16'h0000;
        localparam logic [7:0]  SHADOW_RESET = k == 0 ? 8'd64 : 8'd0;

        logic [15:0] weight;
        logic [8:0]  rounded;
        logic [7:0]  shadow;

        always_ff @(posedge weight_clk or negedge rst_n) begin
            if (!rst_n) begin
                weight <= WEIGHT_RESET;
            end else if (drain_write && drain_tap == 4'(k)) begin
                weight <= updated_weight;
            end else if (w_write && w_index == 4'(k)) begin
                weight <= w_data;
            end
        end

        assign rounded = {weight[15], weight[15:8]} + {8'd0, weight[7]};

        always_ff @(posedge shadow_clk or negedge rst_n) begin
            if (!rst_n) begin
                shadow <= SHADOW_RESET;
            end else if (shadow_load) begin
                shadow <= rounded[8:7] == 2'b01 ? 8'h7f : rounded[7:0];
            end
        end

        assign weights[16 * k +: 16] = weight;
        assign shadow_coef[8 * k +: 8] = shadow;
    end

    // Tie off the unused memory bits
    logic unused_bits;

    assign unused_bits = ^tx_rdata[47:40];

endmodule
