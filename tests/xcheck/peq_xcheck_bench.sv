// Four-state reset testbench body

`timescale 1ns/1ps

module peq_xcheck_bench #(
    parameter int FB_BITS = 12
) (
    output logic                 clk = 1'b0,
    output logic                 pclk = 1'b0,
    output logic                 rst_n = 1'b1,
    output logic                 presetn = 1'b1,
    output logic [39:0]          tx_in_data = '0,
    output logic                 tx_in_valid = 1'b0,
    output logic [4*FB_BITS-1:0] fb_in_data = '0,
    output logic [95:0]          rp_in_data = '0,
    output logic                 rp_in_valid = 1'b0,
    output logic                 psel = 1'b0,
    output logic                 penable = 1'b0,
    output logic                 pwrite = 1'b0,
    output logic [11:0]          paddr = '0,
    output logic [31:0]          pwdata = '0,
    input  logic [39:0]          tx_out_data,
    input  logic                 tx_out_valid,
    input  logic [95:0]          rp_out_data,
    input  logic                 rp_out_valid,
    input  logic [31:0]          prdata,
    input  logic                 pready,
    input  logic                 pslverr,
    input  logic [8:0]           scan_out
);

    localparam realtime CLK_HALF = 3.47ns;
    localparam realtime PCLK_HALF = 12.5ns;
    localparam realtime RESET_LENGTH = 200ns;
    localparam int REPORTED = 8;

    typedef logic [4*FB_BITS-1:0] fb_word_t;

    // Start the clocks at unrelated phases
    initial begin
        #1.3ns;
        forever #(CLK_HALF) clk = ~clk;
    end

    initial begin
        #4.1ns;
        forever #(PCLK_HALF) pclk = ~pclk;
    end

    // Check the outputs of each domain at every falling edge once its reset has ended
    // rp_out_data has no reset and carries whatever entered two cycles before, so it is left out.
    bit core_released = 1'b0;
    bit apb_released = 1'b0;
    int unknowns = 0;
    int core_samples = 0;
    int apb_samples = 0;
    int reads = 0;

    task automatic report_unknown(string name, logic [127:0] value);
        if (unknowns < REPORTED) begin
            $display("xcheck: %0.2f ns: %s is unknown (%h)", $realtime, name, value);
        end
        unknowns++;
    endtask

    always @(negedge clk) begin
        if (core_released) begin
            core_samples++;
            if ($isunknown(tx_out_valid)) report_unknown("tx_out_valid", 128'(tx_out_valid));
            if ($isunknown(tx_out_data)) report_unknown("tx_out_data", 128'(tx_out_data));
            if ($isunknown(rp_out_valid)) report_unknown("rp_out_valid", 128'(rp_out_valid));
            if ($isunknown(scan_out)) report_unknown("scan_out", 128'(scan_out));
        end
    end

    // Check prdata only with pready on a read, where it is defined
    always @(negedge pclk) begin
        if (apb_released) begin
            apb_samples++;
            if ($isunknown(pready)) report_unknown("pready", 128'(pready));
            if ($isunknown(pslverr)) report_unknown("pslverr", 128'(pslverr));
            if (psel && penable && !pwrite && pready === 1'b1) begin
                reads++;
                if ($isunknown(prdata)) report_unknown("prdata", 128'(prdata));
            end
        end
    end

    // Drive one APB transfer and wait for its end
    // A watchdog ends the wait, since a pready that never rises is a finding too.
    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
        int waited;
        @(posedge pclk);
        #1ns;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(posedge pclk);
        #1ns;
        penable = 1'b1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (pready !== 1'b1 && waited < 64);
        $display("xcheck: %s 0x%03h took %0d pclk cycles, pready %b, pslverr %b, prdata %h",
                 write ? "write" : "read", address, waited, pready, pslverr, prdata);
        if (pready !== 1'b1) begin
            report_unknown("pready stuck", 128'(pready));
        end
        #1ns;
        psel = 1'b0;
        penable = 1'b0;
    endtask

    // Feed the transmit and return paths with changing words
    always @(posedge clk) begin
        if (core_released) begin
            tx_in_valid <= $urandom_range(1);
            tx_in_data <= {$urandom, $urandom};
            fb_in_data <= fb_word_t'({$urandom, $urandom});
            rp_in_valid <= $urandom_range(1);
            rp_in_data <= {$urandom, $urandom, $urandom};
        end
    end

    initial begin
        $display("xcheck: resets of %0.1f ns", RESET_LENGTH);

        // Let the unknown state run, and see that it is unknown
        // A simulator that starts from zeros would pass every check below, so that fails here.
        #30ns;
        $display("xcheck: before reset tx_out_valid %b, rp_out_valid %b, pready %b, pslverr %b",
                 tx_out_valid, rp_out_valid, pready, pslverr);
        if (!$isunknown({tx_out_valid, rp_out_valid, pready, pslverr})) begin
            $display("XCHECK FAIL: the design did not start unknown");
            $error("known start");
            $finish;
        end

        // Assert each reset for its minimum length
        rst_n = 1'b0;
        #17ns;
        presetn = 1'b0;
        #(RESET_LENGTH - 17ns);
        rst_n = 1'b1;
        core_released = 1'b1;
        $display("xcheck: %0.1f ns: rst_n released", $realtime);
        #17ns;
        presetn = 1'b1;
        apb_released = 1'b1;
        $display("xcheck: %0.1f ns: presetn released", $realtime);

        // Run traffic and a few transfers, among them a refused one
        apb_transfer(1'b0, 12'h000, 32'd0);
        apb_transfer(1'b0, 12'h00c, 32'd0);
        apb_transfer(1'b1, 12'h004, 32'h0020_0010);
        apb_transfer(1'b0, 12'h004, 32'd0);
        apb_transfer(1'b0, 12'h0fc, 32'd0);
        apb_transfer(1'b0, 12'h010, 32'd0);
        repeat (20) @(posedge pclk);

        $display("xcheck: %0d clk and %0d pclk samples, %0d reads, %0d unknown", core_samples, apb_samples, reads, unknowns);
        if (unknowns != 0 || core_samples == 0 || apb_samples == 0 || reads == 0) begin
            $display("XCHECK FAIL");
            $error("unknown outputs after reset");
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
