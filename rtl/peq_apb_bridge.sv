// APB bridge and clock crossing

module peq_apb_bridge (
    input  logic        pclk,
    input  logic        apb_rst_n,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    input  logic        clk,
    input  logic        core_rst_n,
    output logic        req_valid,
    output logic        req_write,
    output logic [11:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        rsp_valid,
    input  logic [31:0] rsp_rdata,
    input  logic        rsp_err
);

    logic        request;
    logic        request_seen;
    logic        running;
    logic        armed;
    logic        armed_seen;
    logic        acknowledge;
    logic        acknowledge_seen;
    logic        core_running;
    logic [31:0] response_rdata;
    logic        response_err;

    peq_apb_bridge_apb u_apb (
        .pclk(pclk),
        .apb_rst_n(apb_rst_n),
        .psel(psel),
        .penable(penable),
        .pwrite(pwrite),
        .paddr(paddr),
        .pwdata(pwdata),
        .prdata(prdata),
        .pready(pready),
        .pslverr(pslverr),
        .request(request),
        .hold_write(req_write),
        .hold_addr(req_addr),
        .hold_wdata(req_wdata),
        .acknowledge_seen(acknowledge_seen),
        .armed_seen(armed_seen),
        .core_running(core_running),
        .response_rdata(response_rdata),
        .response_err(response_err)
    );

    // Cross the request into clk, reading high until seen low after a core reset
    peq_sync #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_request_sync (
        .clk(clk),
        .rst_n(core_rst_n),
        .d(request),
        .q(request_seen)
    );

    peq_apb_bridge_core u_core (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .request_seen(request_seen),
        .req_valid(req_valid),
        .rsp_valid(rsp_valid),
        .rsp_rdata(rsp_rdata),
        .rsp_err(rsp_err),
        .running(running),
        .armed(armed),
        .acknowledge(acknowledge),
        .response_rdata(response_rdata),
        .response_err(response_err)
    );

    // Cross the acknowledge into pclk, reading high until seen low after an APB reset
    peq_sync #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_acknowledge_sync (
        .clk(pclk),
        .rst_n(apb_rst_n),
        .d(acknowledge),
        .q(acknowledge_seen)
    );

    peq_sync #(
        .WIDTH(1),
        .RESET_VALUE(1'b0)
    ) u_armed_sync (
        .clk(pclk),
        .rst_n(apb_rst_n),
        .d(armed),
        .q(armed_seen)
    );

    // Watch the core reset from the pclk domain
    peq_sync #(
        .WIDTH(1),
        .RESET_VALUE(1'b0)
    ) u_core_reset_sync (
        .clk(pclk),
        .rst_n(apb_rst_n),
        .d(running),
        .q(core_running)
    );

endmodule
