// Core side of the register bridge

module peq_apb_bridge_core (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        request_seen,
    output logic        req_valid,
    input  logic        rsp_valid,
    input  logic [31:0] rsp_rdata,
    input  logic        rsp_err,
    output logic        running,
    output logic        armed,
    output logic        acknowledge,
    output logic [31:0] response_rdata,
    output logic        response_err
);

    logic busy;
    logic take;

    assign take = armed & request_seen;

    // Show the APB side a flop that is low while the core is in reset
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    // Arm only after the request is seen low, so that a request left high
    // across a core reset is never executed
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            armed <= 1'b0;
            busy <= 1'b0;
            acknowledge <= 1'b0;
            req_valid <= 1'b0;
        end else begin
            req_valid <= take;
            if (take) begin
                armed <= 1'b0;
                busy <= 1'b1;
            end else if (!request_seen && !busy) begin
                armed <= 1'b1;
                acknowledge <= 1'b0;
            end
            if (busy && rsp_valid) begin
                busy <= 1'b0;
                acknowledge <= 1'b1;
            end
        end
    end

    // Hold the response for the APB side to sample
    always_ff @(posedge clk) begin
        if (busy && rsp_valid) begin
            response_rdata <= rsp_rdata;
            response_err <= rsp_err;
        end
    end

endmodule
