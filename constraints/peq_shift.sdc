# Hanoi-PEQ constraints, scan shift mode
#
# What this mode times. scan_en is 1, so every scan flop takes its scan input and every clock
# gate is open: the chains, from each scan_in through the flops to each scan_out, are the
# paths that this mode exists for, and they are timed at the shift clocks' 40 ns. The kit's
# scan flops check D against the clock whatever the scan enable, so the functional D paths are
# timed as well, at the same 40 ns, which holds them with room; no flop captures D here. Each
# chain holds one clock domain, so no chain crosses between clk and pclk. The functional
# crossings between the two clocks are timed too, with the functional mode's bound of one core
# period (read from the file beside this one), not the shift clocks' 40 ns: the crossing wires
# and cells are the same in both modes, and the same bound keeps this mode from passing a
# crossing that the functional mode would fail, so the two modes report it alike.

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Functional core period, for the crossing bounds below
source [file join [file dirname [file normalize [info script]]] peq_period.tcl]

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Use the built tree
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Scan shift is on, so every flop takes its scan data and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on, so the reset ports reach the flops straight and the SRAMs are disabled.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Core ports
set core_in [get_ports {tx_in_data[*] tx_in_valid fb_in_data[*] rp_in_data[*] rp_in_valid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set core_out [get_ports {tx_out_data[*] tx_out_valid rp_out_data[*] rp_out_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# APB ports
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[8]}]
set_input_delay {*}$apb -max 10.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set apb_out [get_ports {prdata[*] pready pslverr scan_out[8]}]
set_output_delay {*}$apb -max 10.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# Resets
# A flop held in reset cannot shift, so the tester keeps both resets released for the whole of
# shift mode and asserts them only with the clocks stopped. Holding them inactive here leaves
# the test bypass to every flop's reset pin untimed in this mode, where it never switches.
set_case_analysis 1 [get_ports {rst_n presetn}]
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]

# Crossings between pclk and clk
# Each chain holds one clock domain, so the only paths between the clocks are the functional crossings, bounded as in functional mode by one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# These paths end at a synchronizer or at held data, so they have no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The return crossings take the same bound.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# These paths end at a synchronizer or at held data, so they have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
