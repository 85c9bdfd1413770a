// Single-port 256 x 48 memory

module peq_sram_256x48 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [47:0] wdata,
    output logic [47:0] rdata
);

    logic        memory_enable;
    logic        read;
    logic [47:0] macro_data;

    // Keep the macro idle during scan test
    assign memory_enable = enable & ~test_mode;
    assign read = ~write;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(memory_enable),
        .A_WEN(write),
        .A_REN(read),
        .A_ADDR(addr),
        .A_DIN(wdata),
        .A_BM({48{1'b1}}),
        .A_DLY(1'b1),
        .A_DOUT(macro_data),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(48'd0),
        .A_BIST_BM(48'd0)
    );

    // Register the read data at the macro edge
    always_ff @(posedge clk) begin
        rdata <= macro_data;
    end

endmodule
