# Hanoi-PEQ detailed routing

set stage_input 5_1_grt.odb
set corners {slow fast}
set modes {func shift}
set ::clock_tree_built 1
source flow/lib/open.tcl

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
    repair_antennas sg13g2_antennanp
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 {*}$detailed_route_options \
        -output_drc $build/reports/route_drc.rpt -verbose 1
    puts "Route: [detailed_route_num_drvs] violations left by the router after the diodes"
    check_antennas -report_file $build/reports/route_antenna.rpt
}

# Fill the rows
# Plain filler only, since the decap cells break rule M1.b on this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -report_file_name $build/reports/route_placement.rpt

write_db $build/5_2_route.odb
write_def $build/5_2_route.def
