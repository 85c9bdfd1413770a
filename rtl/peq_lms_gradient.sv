// LMS gradient multiply-accumulate

module peq_lms_gradient (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             product_enable,
    input  logic             accumulate_enable,
    input  logic             clear,
    input  logic [3:0][12:0] error,
    input  logic [3:0][9:0]  sample,
    output logic [31:0]      gradient
);

    // Multiply each phase
    // The error never reaches -4096, so each product fits 22 bits and a
    // tap's 1,024 products fit the 32-bit sum.
    logic [3:0][21:0] product;

    for (genvar p = 0; p < 4; p++) begin : phase
        logic signed [12:0] phase_error;
        logic signed [9:0]  phase_sample;
        logic signed [21:0] phase_product;

        assign phase_error = error[p];
        assign phase_sample = sample[p];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                phase_product <= 22'sd0;
            end else if (product_enable) begin
                phase_product <= phase_error * phase_sample;
            end
        end

        assign product[p] = phase_product;
    end

    // Accumulate the four phases
    logic signed [31:0] base;
    logic signed [31:0] sum;

    assign base = clear ? 32'sd0 : sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum <= 32'sd0;
        end else if (accumulate_enable) begin
            sum <= base + 32'(signed'(product[0])) + 32'(signed'(product[1])) + 32'(signed'(product[2])) + 32'(signed'(product[3]));
        end
    end

    assign gradient = sum;

endmodule
