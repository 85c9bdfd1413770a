// Switching activity dump for power

module peq_power_trace;

    string file_name;

    // Dump the whole run when a file is named
    // The power check of sign-off counts the workload from time 0 to the end, reset included.
    initial begin
        if ($value$plusargs("power_trace=%s", file_name)) begin
            $display("power_trace: dumping the run to %s", file_name);
            $dumpfile(file_name);
            $dumpvars;
        end
    end

endmodule

bind peq_tb peq_power_trace u_power_trace ();

`verilator_config

// Trace the design alone
tracing_off -scope "peq_model_pkg.*"
tracing_off -scope "peq_tb.*"
tracing_on -scope "peq_tb.dut.*"

// Leave out every signal named as a clock
// Tracing a signal that follows the clocks, which the testbench drives inside a fork, stops
// this build with an internal error in V3Localize (Verilator 5.046). The ports that pass clk
// on and the clock gate outputs are such signals. The power report takes the clocks from the
// constraints and the gated clocks from the gates' enables instead.
tracing_off -scope "*clk"
tracing_off -scope "*CLK"
