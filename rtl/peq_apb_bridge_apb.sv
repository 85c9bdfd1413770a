// APB side of the register bridge

module peq_apb_bridge_apb (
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
    output logic        request,
    output logic        hold_write,
    output logic [11:0] hold_addr,
    output logic [31:0] hold_wdata,
    input  logic        acknowledge_seen,
    input  logic        armed_seen,
    input  logic        core_running,
    input  logic [31:0] response_rdata,
    input  logic        response_err
);

    logic idle;
    logic core_free;
    logic start;
    logic refuse;
    logic abort;
    logic finish;

    // Start only once the core has dropped the last acknowledge and waits for a new request
    assign idle = ~request & ~pready;
    assign core_free = armed_seen & ~acknowledge_seen;
    assign start = idle & psel & core_running & core_free;
    assign refuse = idle & psel & ~core_running & ~acknowledge_seen;

    // End a forwarded transfer with an error once the core is seen in reset
    assign abort = request & ~core_running;
    assign finish = request & core_running & acknowledge_seen;

    // Capture the transfer for the core side
    always_ff @(posedge pclk) begin
        if (start) begin
            hold_write <= pwrite;
            hold_addr <= paddr;
            hold_wdata <= pwdata;
        end
    end

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (abort || finish) begin
            request <= 1'b0;
        end
    end

    // Complete the transfer, holding pready until the access phase ends it
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= '0;
        end else if (refuse || abort) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
        end else if (finish) begin
            pready <= 1'b1;
            pslverr <= response_err;
            prdata <= response_err ? '0 : response_rdata;
        end else if (pready && (penable || !psel)) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
        end
    end

endmodule
