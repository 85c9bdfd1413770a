// Delay estimator

module peq_delay_est #(
    parameter int FB_BITS = 12,
    localparam int FB_WORD = 4 * FB_BITS,
    localparam int SUM_BITS = FB_BITS + 10
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                start,
    output logic                busy,
    output logic                result_valid,
    output logic [5:0]          result_lag,
    output logic [SUM_BITS-1:0] result_peak,
    output logic                rd_en,
    output logic [7:0]          rd_fb_addr,
    output logic                rd_tx_en,
    output logic [7:0]          rd_tx_addr,
    output logic                rd_last,
    input  logic [FB_WORD-1:0]  fb_rdata,
    input  logic [47:0]         tx_rdata
);

    // Step through the read addresses
    logic       reading;
    logic [2:0] pass;
    logic [7:0] word;
    logic [8:0] tx_index;
    logic [2:0] pass_next;

    assign pass_next = pass + 3'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            pass <= 3'd0;
            word <= 8'd0;
            tx_index <= 9'd0;
        end else if (start) begin
            reading <= 1'b1;
            pass <= 3'd0;
            word <= 8'd0;
            tx_index <= 9'd0;
        end else if (reading) begin
            word <= word + 8'd1;
            if (word == 8'd255) begin
                pass <= pass_next;
                tx_index <= 9'd0 - {5'd0, pass_next, 1'b0};
                reading <= pass != 3'd7;
            end else begin
                tx_index <= tx_index + 9'd1;
            end
        end
    end

    assign rd_en = reading;
    assign rd_fb_addr = word;
    assign rd_tx_en = reading & ~tx_index[8];
    assign rd_tx_addr = tx_index[7:0];
    assign rd_last = reading & (pass == 3'd7) & (word == 8'd255);

    // Delay the read flags to the data
    logic valid_1;
    logic valid_2;
    logic valid_3;
    logic first_1;
    logic first_2;
    logic first_3;
    logic last_1;
    logic last_2;
    logic last_3;
    logic tx_en_1;
    logic tx_en_2;
    logic snapshot_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            first_1 <= 1'b0;
            first_2 <= 1'b0;
            first_3 <= 1'b0;
            last_1 <= 1'b0;
            last_2 <= 1'b0;
            last_3 <= 1'b0;
            tx_en_1 <= 1'b0;
            tx_en_2 <= 1'b0;
            snapshot_load <= 1'b0;
        end else begin
            valid_1 <= reading;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            first_1 <= word == 8'd0;
            first_2 <= first_1;
            first_3 <= first_2;
            last_1 <= word == 8'd255;
            last_2 <= last_1;
            last_3 <= last_2;
            tx_en_1 <= rd_tx_en;
            tx_en_2 <= tx_en_1;
            snapshot_load <= valid_3 & last_3;
        end
    end

    // Gate the window, the accumulators and the peak search
    // The gates stay open until the first edge after reset, so that the gated
    // registers also reset on a clock edge where a simulation never sees
    // rst_n fall.
    logic reset_released;
    logic datapath_clk;
    logic compare_clk;
    logic comparing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_released <= 1'b0;
        end else begin
            reset_released <= 1'b1;
        end
    end

    peq_clock_gate datapath_gate (
        .clk       (clk),
        .enable    (valid_2 | valid_3 | ~reset_released),
        .scan_en   (scan_en),
        .gated_clk (datapath_clk)
    );

    peq_clock_gate compare_gate (
        .clk       (clk),
        .enable    (snapshot_load | comparing | ~reset_released),
        .scan_en   (scan_en),
        .gated_clk (compare_clk)
    );

    // Register the feedback word and the transmit signs
    // Window position 8 + p holds sample p of the newest transmit word, and
    // positions below it the two words before. Position 0 would never be
    // read, so it is not kept.
    logic [FB_WORD-1:0] feedback;
    logic [11:1]        sign_present;
    logic [11:1]        sign_negative;
    logic [3:0]         word_present;
    logic [3:0]         word_negative;

    assign word_present = {4{tx_en_2 & tx_rdata[40]}};
    assign word_negative = word_present & {tx_rdata[39], tx_rdata[29], tx_rdata[19], tx_rdata[9]};

    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            feedback <= '0;
            sign_present <= 11'd0;
            sign_negative <= 11'd0;
        end else if (valid_2) begin
            feedback <= fb_rdata;
            sign_present[11:8] <= word_present;
            sign_negative[11:8] <= word_negative;
            if (first_2) begin
                sign_present[7:1] <= 7'd0;
                sign_negative[7:1] <= 7'd0;
            end else begin
                sign_present[7:1] <= sign_present[11:5];
                sign_negative[7:1] <= sign_negative[11:5];
            end
        end
    end

    // Accumulate eight lags
    // A negated sample is its complement plus a carry, so that every term
    // enters one carry-save sum with the accumulator. Lag 0 alone can reach
    // 1024 times the most negative sample negated (+2^21 at 12 bits), so its
    // accumulator has one more bit and its sum is saturated to the result.
    logic [7:0][SUM_BITS-1:0] accumulators;

    for (genvar j = 0; j < 8; j++) begin : lag
        localparam int WIDTH = j == 0 ? SUM_BITS + 1 : SUM_BITS;

        logic [4*WIDTH-1:0] terms;
        logic [3:0]         negated;
        logic [2:0]         negated_count;
        logic [WIDTH-1:0]   base;
        logic [WIDTH-1:0]   total;
        logic [WIDTH-1:0]   accumulator;

        for (genvar p = 0; p < 4; p++) begin : phase
            assign terms[WIDTH * p +: WIDTH] = sign_present[8 + p - j] ? {{(WIDTH - FB_BITS){feedback[FB_BITS * p + FB_BITS - 1]}}, feedback[FB_BITS * p +: FB_BITS]} ^ {WIDTH{sign_negative[8 + p - j]}} : '0;
            assign negated[p] = sign_present[8 + p - j] & sign_negative[8 + p - j];
        end

        assign negated_count = {2'd0, negated[0]} + {2'd0, negated[1]} + {2'd0, negated[2]} + {2'd0, negated[3]};
        assign base = first_3 ? '0 : accumulator;
        assign total = base + terms[WIDTH-1:0] + terms[2*WIDTH-1:WIDTH] + terms[3*WIDTH-1:2*WIDTH] + terms[4*WIDTH-1:3*WIDTH] + {{(WIDTH - 3){1'b0}}, negated_count};

        always_ff @(posedge datapath_clk or negedge rst_n) begin
            if (!rst_n) begin
                accumulator <= '0;
            end else if (valid_3) begin
                accumulator <= total;
            end
        end

        if (j == 0) begin : saturate
            assign accumulators[j] = accumulator[SUM_BITS:SUM_BITS-1] == 2'b01 ? {1'b0, {(SUM_BITS - 1){1'b1}}} : accumulator[SUM_BITS-1:0];
        end else begin : direct
            assign accumulators[j] = accumulator;
        end
    end

    // Compare one lag a cycle
    logic [5:0] compare_lag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comparing <= 1'b0;
            compare_lag <= 6'd0;
        end else begin
            if (snapshot_load) begin
                comparing <= 1'b1;
            end else if (comparing && compare_lag[2:0] == 3'd7) begin
                comparing <= 1'b0;
            end
            if (comparing) begin
                compare_lag <= compare_lag + 6'd1;
            end
        end
    end

    peq_delay_est_peak #(
        .SUM_BITS (SUM_BITS)
    ) peak_search (
        .clk           (compare_clk),
        .rst_n         (rst_n),
        .load          (snapshot_load),
        .accumulators  (accumulators),
        .comparing     (comparing),
        .compare_lag   (compare_lag),
        .peak_lag      (result_lag),
        .peak_value    (result_peak)
    );

    // Hold the result back to its fixed latency
    logic [3:0] drain_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_count <= 4'd0;
            result_valid <= 1'b0;
        end else begin
            if (rd_last) begin
                drain_count <= 4'd1;
            end else if (drain_count != 4'd0) begin
                drain_count <= drain_count + 4'd1;
            end
            result_valid <= drain_count == 4'd15;
        end
    end

    assign busy = reading | (drain_count != 4'd0) | result_valid;

    // Tie off the unused memory bits
    logic unused_bits;

    assign unused_bits = ^{tx_rdata[47:41], tx_rdata[38:30], tx_rdata[28:20], tx_rdata[18:10], tx_rdata[8:0]};

endmodule
