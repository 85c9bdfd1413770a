// Reset synchronizer

module peq_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic first;
    logic second;

    // Assert at once, release on the second edge
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= 1'b1;
            second <= first;
        end
    end

    // Hand the reset port straight to the scan flops in test mode
    assign rst_n_out = test_mode ? rst_n_in : second;

endmodule
