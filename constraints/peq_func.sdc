# Hanoi-PEQ constraints, functional mode

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Core clock
# The period comes from the file beside this one, which the shift mode reads too.
source [file join [file dirname [file normalize [info script]]] peq_period.tcl]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 25.0 [get_ports pclk]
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
# Scan shift is off in functional mode, so the flops take their functional data.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers and the SRAMs work normally.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Transmit in
set transmit_in [get_ports {tx_in_data[*] tx_in_valid}]
set_input_delay {*}$core -max 2.8 $transmit_in
set_input_delay {*}$core -min 0.0 $transmit_in

# Feedback in
set feedback_in [get_ports {fb_in_data[*]}]
set_input_delay {*}$core -max 3.1 $feedback_in
set_input_delay {*}$core -min 0.0 $feedback_in

# Transmit out
set transmit_out [get_ports {tx_out_data[*] tx_out_valid}]
set_output_delay {*}$core -max 3.5 $transmit_out
set_output_delay {*}$core -min 0.0 $transmit_out

# Return path
set return_in [get_ports {rp_in_data[*] rp_in_valid}]
set_input_delay {*}$core -max 3.5 $return_in
set_input_delay {*}$core -min 0.0 $return_in
set return_out [get_ports {rp_out_data[*] rp_out_valid}]
set_output_delay {*}$core -max 3.5 $return_out
set_output_delay {*}$core -min 0.0 $return_out

# APB
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb -max 10.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set apb_out [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb -max 10.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# Scan, chains 0 to 7 on clk and chain 8 on pclk
# The scan pins carry no traffic in this mode. They change at the clock edge and are bounded
# rather than budgeted.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set_input_delay {*}$core 0.0 $core_scan_in
set_input_delay {*}$apb 0.0 [get_ports {scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core 0.0 $core_scan_out
set_output_delay {*}$apb 0.0 [get_ports {scan_out[8]}]
# Scan data only reaches the first flop of each chain here, so half a core period bounds it.
set_max_delay [expr {$clk_period / 2.0}] -from [get_ports {scan_in[*]}]
# The last flop of each chain reaches its scan_out within half a core period. The bound leaves
# out the clock tree, since its latency is no part of the wire to the pin.
set_max_delay -ignore_clock_latency [expr {$clk_period / 2.0}] -to [get_ports {scan_out[*]}]

# Resets
# Both resets are asynchronous. Each reaches only its synchronizer here, so it arrives at the
# clock edge and is bounded rather than budgeted.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
# rst_n is asynchronous, so a bound replaces its timing to clk.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports rst_n]
# The synchronizer takes rst_n at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous, so a bound replaces its timing to pclk.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports presetn]
# The APB reset synchronizer takes presetn at any time, so it has no hold check.
set_false_path -hold -from [get_ports presetn]

# Crossings between pclk and clk
# Request, address and write data cross through peq_sync and are held until the acknowledge, so one core period bounds them.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# These paths end at a synchronizer or at held data that the synchronized request qualifies, so they have no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledge, core reset state and read data return the same way, with the same bound.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# These paths end at a synchronizer or at held data that the synchronized acknowledge qualifies, so they have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
