// Delay estimator peak search

module peq_delay_est_peak #(
    parameter int SUM_BITS = 22
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     load,
    input  logic [7:0][SUM_BITS-1:0] accumulators,
    input  logic                     comparing,
    input  logic [5:0]               compare_lag,
    output logic [5:0]               peak_lag,
    output logic [SUM_BITS-1:0]      peak_value
);

    // Take the pass sums and shift them past the comparator
    logic [7:0][SUM_BITS-1:0] snapshot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot <= '0;
        end else if (load) begin
            snapshot <= accumulators;
        end else if (comparing) begin
            snapshot <= {snapshot[7], snapshot[7:1]};
        end
    end

    // Keep the first largest sum
    logic signed [SUM_BITS-1:0] candidate;
    logic signed [SUM_BITS-1:0] peak;
    logic                       take;

    assign candidate = snapshot[0];
    assign take = compare_lag == 6'd0 || candidate > peak;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak <= '0;
            peak_lag <= 6'd0;
        end else if (comparing && take) begin
            peak <= candidate;
            peak_lag <= compare_lag;
        end
    end

    assign peak_value = peak;

endmodule
