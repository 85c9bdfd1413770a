// Active coefficient bank of one phase

module peq_fir_bank #(
    parameter int TAPS = 8
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic                       load,
    input  logic [TAPS-1:0][3:0]       load_negative,
    input  logic [TAPS-1:0][3:0]       load_select_one,
    input  logic [TAPS-1:0][3:0]       load_select_two,
    input  logic [$clog2(TAPS+1)-1:0]  load_count,
    output logic [TAPS-1:0][3:0]       negative,
    output logic [TAPS-1:0][3:0]       select_one,
    output logic [TAPS-1:0][3:0]       select_two,
    output logic [$clog2(TAPS+1)-1:0]  negative_count
);

    // Reset to c[0] = 64, which is a top digit of +1 on tap 0
    localparam logic [TAPS-1:0][3:0] DEFAULT_SELECT_ONE = {{(TAPS-1){4'b0000}}, 4'b1000};

    logic gated_clk;

    peq_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            negative <= '0;
            select_one <= DEFAULT_SELECT_ONE;
            select_two <= '0;
            negative_count <= '0;
        end else begin
            negative <= load_negative;
            select_one <= load_select_one;
            select_two <= load_select_two;
            negative_count <= load_count;
        end
    end

endmodule
