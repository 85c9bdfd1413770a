// Net activity of a netlist run

module peq_net_activity #(
    parameter int NETS = 1
) (
    input wire [NETS-1:0] nets
);

    localparam int WORDS = (NETS + 31) / 32;

    string names_file;
    string saif_file;
    logic [32*WORDS-1:0] settled = '0;
    logic [32*WORDS-1:0] latest = '0;
    longint unsigned toggles [NETS] = '{default: 0};
    longint unsigned high_time [NETS] = '{default: 0};
    longint unsigned rise_time [NETS] = '{default: 0};
    longint unsigned step_time = 0;
    longint unsigned steps = 0;
    bit sampled = 0;

    // Take the time in ps
    // The time goes through a real variable first, because this simulator rounds $realtime to
    // whole ns inside an expression.
    function automatic longint unsigned now_ps();
        real now;
        now = $realtime;
        return longint'(now * 1000.0);
    endfunction

    // Count the bits that changed between the last settled value and the latest one
    // A net counts a transition only once time has moved on, so the passes of one time step
    // through the logic of a zero-delay run add no transitions. The first step sets the state
    // at the start, and its changes are not counted.
    function automatic void settle(longint unsigned at);
        for (int word = 0; word < WORDS; word++) begin
            logic [31:0] changed;
            changed = settled[32*word +: 32] ^ latest[32*word +: 32];
            if (changed == 0) continue;
            for (int bit_index = 0; bit_index < 32; bit_index++) begin
                int net;
                net = 32 * word + bit_index;
                if (!changed[bit_index] || net >= NETS) continue;
                if (steps > 0) toggles[net]++;
                if (latest[net]) rise_time[net] = at;
                else high_time[net] += at - rise_time[net];
            end
        end
        settled = latest;
        steps++;
    endfunction

    initial begin
        if (!$value$plusargs("net_names=%s", names_file)) names_file = "";
        if (!$value$plusargs("net_activity=%s", saif_file)) saif_file = "";
        if (saif_file != "") $display("net_activity: counting %0d nets into %s", NETS, saif_file);
    end

    always @(nets) begin
        longint unsigned at;
        at = now_ps();
        if (sampled && at != step_time) settle(step_time);
        latest[NETS-1:0] = nets;
        step_time = at;
        sampled = 1;
    end

    // Write every net's high and low time and transitions as SAIF
    final begin
        int names;
        int saif;
        int written;
        longint unsigned finish;
        string name;
        string path;
        string scopes [$];
        if (saif_file != "") begin
            // Name the levels above the monitor, which the bind places in the netlist's instance
            path = $sformatf("%m");
            name = "";
            foreach (path[index]) begin
                if (path[index] == ".") begin
                    scopes.push_back(name);
                    name = "";
                end else begin
                    name = {name, path[index]};
                end
            end
            scopes.push_back(name);
            while (scopes.size() > 0 && scopes[$] != "u_net_activity") void'(scopes.pop_back());
            if (scopes.size() > 0) void'(scopes.pop_back());
            finish = now_ps();
            if (sampled) settle(step_time);
            for (int net = 0; net < NETS; net++) begin
                if (settled[net]) high_time[net] += finish - rise_time[net];
            end
            names = $fopen(names_file, "r");
            saif = $fopen(saif_file, "w");
            if (names == 0 || saif == 0) begin
                $display("net_activity: FAIL cannot open %s or %s", names_file, saif_file);
            end else begin
                $fdisplay(saif, "(SAIFILE");
                $fdisplay(saif, "(SAIFVERSION \"2.0\")");
                $fdisplay(saif, "(DIRECTION \"backward\")");
                $fdisplay(saif, "(DESIGN \"%s\")", scopes[0]);
                $fdisplay(saif, "(DIVIDER / )");
                $fdisplay(saif, "(TIMESCALE 1 ps)");
                $fdisplay(saif, "(DURATION %0d)", finish);
                foreach (scopes[level]) $fdisplay(saif, "(INSTANCE %s", scopes[level]);
                $fdisplay(saif, "(NET");
                written = 0;
                for (int net = 0; net < NETS; net++) begin
                    if ($fgets(name, names) == 0) break;
                    name = name.substr(0, name.len() - 2);
                    $fdisplay(saif, "  (%s (T0 %0d) (T1 %0d) (TX 0) (TC %0d))", name,
                              finish - high_time[net], high_time[net], toggles[net]);
                    written++;
                end
                for (int level = 0; level <= scopes.size() + 1; level++) $fdisplay(saif, ")");
                $fclose(saif);
                $fclose(names);
                if (written != NETS) begin
                    $display("net_activity: FAIL %s names %0d nets, the netlist has %0d", names_file, written, NETS);
                end else begin
                    $display("net_activity: wrote %0d nets over %0d ps and %0d time steps to %s", NETS, finish, steps, saif_file);
                end
            end
        end
    end

endmodule
