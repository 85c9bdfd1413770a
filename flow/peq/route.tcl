# Hanoi-PEQ detailed routing

set stage_input 5_1_grt.odb
set corners {slow fast}
set modes {func shift}
set ::clock_tree_built 1
source flow/lib/open.tcl

# Fill the rows with decoupling cells
# They go in ahead of the router, which then keeps its wires clear of their Metal1. Placed
# after routing they broke rule M1.b against the wires. Plain filler takes the gaps under
# four sites.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect

# Route on the tracks
# Metal1 is reached only for pin access, and nothing goes above Metal5. The layout tool's
# settings may add options of the router's own.
set detailed_route_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/route.tcl]} {
    source $::env(FLOW_HOOKS)/route.tcl
}
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 {*}$detailed_route_options \
    -output_drc $build/reports/route_drc.rpt -verbose 1
puts "Route: [detailed_route_num_drvs] violations left by the router"

# Check antennas, and protect what is left with diodes
if {[check_antennas -report_file $build/reports/route_antenna.rpt] > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp
    filler_placement $fill_cells
    global_connect
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 {*}$detailed_route_options \
        -output_drc $build/reports/route_drc.rpt -verbose 1
    puts "Route: [detailed_route_num_drvs] violations left by the router after the diodes"
    check_antennas -report_file $build/reports/route_antenna.rpt
}

check_placement -report_file_name $build/reports/route_placement.rpt

write_db $build/5_2_route.odb
write_def $build/5_2_route.def
