// Settling-time testbench, 14-bit feedback

`timescale 1ns / 1ps

module peq14_settle_tb;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic [39:0] tx_in_data;
  logic tx_in_valid;
  logic [55:0] fb_in_data;
  logic [39:0] tx_out_data;
  logic tx_out_valid;
  logic [95:0] rp_out_data;
  logic rp_out_valid;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [8:0] scan_out;

  peq14_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tx_in_data(tx_in_data),
    .tx_in_valid(tx_in_valid),
    .fb_in_data(fb_in_data),
    .tx_out_data(tx_out_data),
    .tx_out_valid(tx_out_valid),
    .rp_in_data(96'd0),
    .rp_in_valid(1'b0),
    .rp_out_data(rp_out_data),
    .rp_out_valid(rp_out_valid),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  peq_settle_bench #(
    .FB_BITS(14),
    .ID_VERSION(8'h14),
    .STEP(31)
  ) bench (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .tx_in_data(tx_in_data),
    .tx_in_valid(tx_in_valid),
    .fb_in_data(fb_in_data),
    .tx_out_data(tx_out_data),
    .tx_out_valid(tx_out_valid),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

endmodule
