# Hanoi-PEQ global routing

set stage_input 4_1_cts.odb
set corners {slow fast}
set modes {func shift}
set ::clock_tree_built 1
source flow/lib/open.tcl
source flow/lib/hold.tcl

# Leave room on the lower layers
# Metal2 and Metal3 carry the pin access, so global routing keeps more of them free for the
# detailed router. Larger shares sent the wires from the channel on long detours round the
# memories. Signals stay on Metal2 to Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
dict for {layer share} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $share
}

# Route
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "Global route: before repair, setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [worst_slack -min]]

# Repair on the routes
# The setup margin covers the extracted wires, which read slower than these estimates.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.15

# Recover power down to half a nanosecond of slack
# These estimates carry the nominal wire capacitance, and the slow corner's extraction adds 12%
# to it. On the estimator's accumulate paths that cost 0.16 ns on average from here to the final
# layout, and up to 0.27 ns where recovery left a sg13g2_buf_1 or sg13g2_inv_1 on a long net.
repair_timing -recover_power 100 -setup_margin 0.5
repair_timing -hold -hold_margin 0.02
puts "Global route: [pad_memory_hold 0.10] delay cells at the memory inputs"
puts "Global route: [pad_port_hold $port_hold_margin] delay cells at the input-port registers"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "Global route: after repair, setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

check_placement -report_file_name $build/reports/global_route_placement.rpt
global_connect

write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def
