// LMS gradient multiply-accumulate

module peq_lms_gradient #(
    parameter int ERROR_BITS = 13,
    parameter int GRADIENT_BITS = 32
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       product_enable,
    input  logic                       accumulate_enable,
    input  logic                       clear,
    input  logic [3:0][ERROR_BITS-1:0] error,
    input  logic [3:0][9:0]            sample,
    output logic [GRADIENT_BITS-1:0]   gradient
);

    // Multiply each phase
    // The error never reaches its most negative value (-4096 at 13 bits), so
    // each product fits ERROR_BITS + 9 bits, and a tap's 1,024 products fit
    // ten bits more.
    localparam int PRODUCT_BITS = ERROR_BITS + 9;

    logic [3:0][PRODUCT_BITS-1:0] product;

    for (genvar p = 0; p < 4; p++) begin : phase
        logic signed [ERROR_BITS-1:0]   phase_error;
        logic signed [9:0]              phase_sample;
        logic signed [PRODUCT_BITS-1:0] phase_product;

        assign phase_error = error[p];
        assign phase_sample = sample[p];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                phase_product <= '0;
            end else if (product_enable) begin
                phase_product <= phase_error * phase_sample;
            end
        end

        assign product[p] = phase_product;
    end

    // Accumulate the four phases
    logic signed [GRADIENT_BITS-1:0] base;
    logic signed [GRADIENT_BITS-1:0] sum;

    assign base = clear ? '0 : sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum <= '0;
        end else if (accumulate_enable) begin
            sum <= base + GRADIENT_BITS'(signed'(product[0])) + GRADIENT_BITS'(signed'(product[1])) + GRADIENT_BITS'(signed'(product[2])) + GRADIENT_BITS'(signed'(product[3]));
        end
    end

    assign gradient = sum;

endmodule
