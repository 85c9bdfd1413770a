// Hanoi-PEQ peq14 top-level testbench

`timescale 1ns / 1ps

module peq14_tb;

  localparam int FB_BITS = 14;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [39:0] tx_in_data;
  logic tx_in_valid;
  logic [4 * FB_BITS - 1:0] fb_in_data;
  logic [39:0] tx_out_data;
  logic tx_out_valid;
  logic [95:0] rp_in_data;
  logic rp_in_valid;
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
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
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
    .rp_in_data(rp_in_data),
    .rp_in_valid(rp_in_valid),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  peq_bench #(.FB_BITS(FB_BITS)) bench (.*);

endmodule
