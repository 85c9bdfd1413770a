// Scan shift testbench body

`timescale 1ns/1ps

module peq_scan_bench #(
    parameter int CHAINS = 9
) (
    output logic              clk = 1'b0,
    output logic              pclk = 1'b0,
    output logic              rst_n = 1'b1,
    output logic              presetn = 1'b1,
    output logic              scan_en = 1'b1,
    output logic              test_mode = 1'b1,
    output logic [CHAINS-1:0] scan_in = '0,
    input  logic [CHAINS-1:0] scan_out
);

    localparam int WATCHED = 4;

    // Run both clocks at the shift period, in phase
    always #20 clk = ~clk;
    always #20 pclk = ~pclk;

    int                length [CHAINS];
    int                invert [CHAINS];
    int                checked [CHAINS];
    int                errors [CHAINS];
    logic [CHAINS-1:0] stimulus [];
    int                longest;
    int                region;
    int                total;
    int                failures;

    // Build each chain's stream from four runs, each longer than the longest chain
    // A walking one, a walking zero, alternating bits and a pseudo-random run follow each
    // other, and zeros flush the last of them out. The marked bit sits at a different place
    // in every chain, so that chains crossed on the way show.
    task automatic build_stimulus();
        logic [15:0] shift;
        region = longest + 16;
        total = 5 * region;
        stimulus = new[total];
        for (int chain = 0; chain < CHAINS; chain++) begin
            shift = 16'hace1 ^ 16'(chain * 16'h1357);
            for (int t = 0; t < total; t++) begin
                logic value;
                if (t < region) begin
                    value = (t == 3 + 5 * chain);
                end else if (t < 2 * region) begin
                    value = (t != region + 3 + 5 * chain);
                end else if (t < 3 * region) begin
                    value = 1'((t + chain) % 2);
                end else if (t < 4 * region) begin
                    value = shift[0];
                    shift = {shift[0] ^ shift[2] ^ shift[3] ^ shift[5], shift[15:1]};
                end else begin
                    value = 1'b0;
                end
                stimulus[t][chain] = value;
            end
        end
    endtask

    initial begin
        int chains;

        // Take the chain lengths that were traced in the netlist
        if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
            $display("SCAN FAIL: the netlist's chain count is missing or not %0d", CHAINS);
            $error("no chain table");
            $finish;
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            int value;

            // Read each value into a scalar first
            // Some simulators drop a plusarg that is read straight into an array element.
            name = $sformatf("scan_length_%0d=%%d", chain);
            if (!$value$plusargs(name, value) || value < 1) begin
                $display("SCAN FAIL: no length for chain %0d", chain);
                $error("no chain length");
                $finish;
            end
            length[chain] = value;
            name = $sformatf("scan_invert_%0d=%%d", chain);
            if (!$value$plusargs(name, value)) begin
                $display("SCAN FAIL: no inversion for chain %0d", chain);
                $error("no chain inversion");
                $finish;
            end
            invert[chain] = value;
            if (length[chain] > longest) begin
                longest = length[chain];
            end
            checked[chain] = 0;
            errors[chain] = 0;
        end
        build_stimulus();
        $display("scan: shifting %0d bits into each of %0d chains, longest %0d flops", total, CHAINS, longest);

        // Shift on the rising edges and drive and sample at the falling ones
        // A bit driven before rising edge k leaves the chain after edge k + length - 1, so it
        // is seen at the falling edge length cycles after it was driven.
        for (int cycle = 0; cycle < total + longest; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int source;
                logic expected;
                source = cycle - length[chain];
                if (source < 0 || source >= total) begin
                    continue;
                end
                expected = stimulus[source][chain] ^ 1'(invert[chain]);
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (errors[chain] < WATCHED) begin
                        $display("scan: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the stream)",
                                 chain, cycle, scan_out[chain], expected, source);
                    end
                    errors[chain]++;
                end
            end
            scan_in = cycle < total ? stimulus[cycle] : '0;
            if (cycle % 500 == 0) begin
                $display("scan: cycle %0d of %0d", cycle, total + longest);
            end
        end

        // Report every chain
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan: chain %0d, %0d flops, %0d bits checked, %0d wrong",
                     chain, length[chain], checked[chain], errors[chain]);
            if (errors[chain] != 0 || checked[chain] != total) begin
                failures++;
            end
        end
        if (failures != 0) begin
            $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
            $error("scan shift failed");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
