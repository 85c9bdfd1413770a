// Return-path pass-through

module peq_passthrough (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [95:0] in_data,
    input  logic        in_valid,
    output logic [95:0] out_data,
    output logic        out_valid
);

    logic [95:0] stage_data;
    logic        stage_valid;

    // Move the data through both stages
    always_ff @(posedge clk) begin
        stage_data <= in_data;
        out_data <= stage_data;
    end

    // Clear only the valid flops in reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            stage_valid <= in_valid;
            out_valid <= stage_valid;
        end
    end

endmodule
