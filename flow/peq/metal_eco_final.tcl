# Hanoi-PEQ release 2.2 final database

source flow/peq/setup.tcl
set build build/flow
if {[info exists ::env(PEQ_BUILD)]} {
    set build $::env(PEQ_BUILD)
}
set_thread_count $threads

# Read the spliced layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/6_final.def
set block [ord::get_db_block]

# Check that every changed net has wiring and that the placement is legal
set channel [open $build/eco/changed_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel
set unrouted {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "ECO: [llength $unrouted] changed nets have no wiring: [lrange $unrouted 0 9]"
}
check_placement -report_file_name $build/reports/metal_eco_placement.rpt
puts "ECO: [llength $changed] changed nets routed, placement legal"

# Check the antennas of the joined wiring
# The router's own check saw the nets extended by a branch in pieces, so the check runs here.
set antennas [check_antennas -report_file $build/reports/metal_eco_antenna.rpt]
if {$antennas > 0} {
    error "ECO: $antennas antenna violations"
}
puts "ECO: no antenna violation"

# Keep the layer range of the flow in the database
set_routing_layers -signal $signal_layers
write_db $build/6_final.odb
