// Feedback memory on the 256 x 48 macro

// Share the module name with the 256 x 64 file, because each level reads
// only the file of its own macro.
/* verilator lint_off DECLFILENAME */
module peq_sram_fb (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [47:0] wdata,
    output logic [47:0] rdata
);

    logic        memory_enable;
    logic        read;
    logic        read_done;
    logic        read_clk;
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

    // Flag the cycle after a read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= memory_enable & read;
        end
    end

    // Register the read data at the macro edge
    // The register loads only in the cycle after a read and keeps its old word
    // otherwise. The capture unit passes a word on only two cycles after its
    // read, so no unit takes the stale word.
    peq_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_done),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        rdata <= macro_data;
    end

endmodule
