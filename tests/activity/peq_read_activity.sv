// SRAM read register activity

module peq_read_activity (
    input logic       clk,
    input logic       core_rst_n,
    input logic       search_start,
    input logic       search_done,
    input logic [3:0] macro_enable,
    input logic [3:0] macro_write,
    input logic [3:0] gate_enable,
    input logic [3:0] gate_scan_enable,
    input logic [3:0] gated_clock
);

    localparam int MACROS = 4;

    string names [MACROS] = '{"u_sram_tx0", "u_sram_fb0", "u_sram_tx1", "u_sram_fb1"};

    longint edges;
    longint window_edges;
    longint searches;
    longint unknown_samples;
    longint reads [MACROS];
    longint pulses [MACROS];
    longint enable_toggles [MACROS];
    longint clock_pulses [MACROS];
    longint window_reads [MACROS];
    longint window_pulses [MACROS];
    longint window_enable_toggles [MACROS];
    bit     in_search;
    bit     search_open;
    logic [3:0] last_enable;

    // Sample the pins before each clk edge
    // The gate latches its enables while clk is low, so the values seen here
    // are the ones that decide whether this edge reaches the read registers.
    always @(posedge clk) begin
        edges++;
        search_open = search_start === 1'b1 || in_search;
        if (search_open) window_edges++;
        if (search_start === 1'b1) begin
            searches++;
            in_search = 1;
        end
        if (search_done === 1'b1) in_search = 0;

        for (int m = 0; m < MACROS; m++) begin
            bit read;
            bit open;
            if (core_rst_n === 1'b1 && $isunknown({macro_enable[m], macro_write[m], gate_enable[m], gate_scan_enable[m]})) begin
                unknown_samples++;
            end
            read = macro_enable[m] === 1'b1 && macro_write[m] === 1'b0;
            open = gate_enable[m] === 1'b1 || gate_scan_enable[m] === 1'b1;
            if (read) reads[m]++;
            if (open) pulses[m]++;
            if (read && search_open) window_reads[m]++;
            if (open && search_open) window_pulses[m]++;
            if (edges > 1 && gate_enable[m] !== last_enable[m]) begin
                enable_toggles[m]++;
                if (search_open) window_enable_toggles[m]++;
            end
        end
        last_enable = gate_enable;
    end

    // Count the gated clock edges themselves
    for (genvar m = 0; m < MACROS; m++) begin : macro
        always @(posedge gated_clock[m]) begin
            clock_pulses[m]++;
        end
    end

    // Report the counts and fail on a run that measured nothing
    // A $fatal in a final block leaves the exit code of a Verilator run at 0,
    // so the make target checks the closing line as well.
    final begin
        int mismatches;
        mismatches = 0;
        $display("activity: run edges=%0d searches=%0d window_edges=%0d", edges, searches, window_edges);
        for (int m = 0; m < MACROS; m++) begin
            $display("activity: %s reads=%0d pulses=%0d clock_pulses=%0d enable_toggles=%0d window_reads=%0d window_pulses=%0d window_enable_toggles=%0d",
                     names[m], reads[m], pulses[m], clock_pulses[m], enable_toggles[m], window_reads[m], window_pulses[m],
                     window_enable_toggles[m]);
            if (clock_pulses[m] != pulses[m]) mismatches++;
        end
        if (edges == 0) begin
            $display("activity: FAIL no clk edge was seen");
        end else if (unknown_samples != 0) begin
            $display("activity: FAIL %0d unknown pin samples after reset", unknown_samples);
        end else if (mismatches != 0) begin
            $display("activity: FAIL the gated clock edges differ from the gate enables in %0d macros", mismatches);
        end else if (in_search) begin
            $display("activity: FAIL the run ended inside a search window");
        end else begin
            $display("activity: measured reads and read register clock edges of %0d macros over %0d clk edges, %0d of them in %0d search windows",
                     MACROS, edges, window_edges, searches);
        end
        if (edges == 0 || unknown_samples != 0 || mismatches != 0 || in_search) $fatal(1, "activity: no valid measurement");
    end

endmodule

// Bind into the top that the build names, peq_top or peq14_top
// Both tops hold the same unit instances under the same names.
bind `ACTIVITY_TOP peq_read_activity u_read_activity (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .search_start     (u_delay_est.start),
    .search_done      (u_delay_est.result_valid),
    .macro_enable     ({u_sram_fb1.u_macro.A_MEN, u_sram_tx1.u_macro.A_MEN, u_sram_fb0.u_macro.A_MEN, u_sram_tx0.u_macro.A_MEN}),
    .macro_write      ({u_sram_fb1.u_macro.A_WEN, u_sram_tx1.u_macro.A_WEN, u_sram_fb0.u_macro.A_WEN, u_sram_tx0.u_macro.A_WEN}),
    .gate_enable      ({u_sram_fb1.u_read_gate.u_cell.GATE, u_sram_tx1.u_read_gate.u_cell.GATE, u_sram_fb0.u_read_gate.u_cell.GATE, u_sram_tx0.u_read_gate.u_cell.GATE}),
    .gate_scan_enable ({u_sram_fb1.u_read_gate.u_cell.SCE, u_sram_tx1.u_read_gate.u_cell.SCE, u_sram_fb0.u_read_gate.u_cell.SCE, u_sram_tx0.u_read_gate.u_cell.SCE}),
    .gated_clock      ({u_sram_fb1.u_read_gate.u_cell.GCLK, u_sram_tx1.u_read_gate.u_cell.GCLK, u_sram_fb0.u_read_gate.u_cell.GCLK, u_sram_tx0.u_read_gate.u_cell.GCLK})
);
