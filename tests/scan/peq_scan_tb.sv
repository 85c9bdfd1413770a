// Scan shift testbench, 12-bit feedback

`timescale 1ns/1ps

module peq_scan_tb;

    localparam int CHAINS = 9;

    logic              clk;
    logic              pclk;
    logic              rst_n;
    logic              presetn;
    logic              scan_en;
    logic              test_mode;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;
    logic [39:0]       tx_out_data;
    logic              tx_out_valid;
    logic [95:0]       rp_out_data;
    logic              rp_out_valid;
    logic [31:0]       prdata;
    logic              pready;
    logic              pslverr;

    // Hold the functional inputs at 0
    peq_top dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .pclk         (pclk),
        .presetn      (presetn),
        .tx_in_data   (40'd0),
        .tx_in_valid  (1'b0),
        .fb_in_data   (48'd0),
        .tx_out_data  (tx_out_data),
        .tx_out_valid (tx_out_valid),
        .rp_in_data   (96'd0),
        .rp_in_valid  (1'b0),
        .rp_out_data  (rp_out_data),
        .rp_out_valid (rp_out_valid),
        .psel         (1'b0),
        .penable      (1'b0),
        .pwrite       (1'b0),
        .paddr        (12'd0),
        .pwdata       (32'd0),
        .prdata       (prdata),
        .pready       (pready),
        .pslverr      (pslverr),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    peq_scan_bench #(
        .CHAINS (CHAINS)
    ) bench (
        .clk       (clk),
        .pclk      (pclk),
        .rst_n     (rst_n),
        .presetn   (presetn),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

endmodule
