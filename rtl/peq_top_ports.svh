// Pre-equalizer ports

    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 pclk,
    input  logic                 presetn,

    input  logic [39:0]          tx_in_data,
    input  logic                 tx_in_valid,
    input  logic [4*FB_BITS-1:0] fb_in_data,
    output logic [39:0]          tx_out_data,
    output logic                 tx_out_valid,

    input  logic [95:0]          rp_in_data,
    input  logic                 rp_in_valid,
    output logic [95:0]          rp_out_data,
    output logic                 rp_out_valid,

    input  logic                 psel,
    input  logic                 penable,
    input  logic                 pwrite,
    input  logic [11:0]          paddr,
    input  logic [31:0]          pwdata,
    output logic [31:0]          prdata,
    output logic                 pready,
    output logic                 pslverr,

    input  logic                 scan_en,
    input  logic                 test_mode,
    input  logic [8:0]           scan_in,
    output logic [8:0]           scan_out
