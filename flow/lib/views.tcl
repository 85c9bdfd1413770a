# Hand-off views of the final layout

set stage_input 6_final.odb
set ::clock_tree_built 1
set kind $::env(VIEW_KIND)
if {$kind eq "timing"} {
    set corners [list $::env(VIEW_CORNER)]
    set constraint_folder $::env(PEQ_BUILD)/views/constraints
} else {
    set modes {func shift}
}
source flow/lib/open.tcl
source flow/lib/parasitics.tcl
set views $build/views
file mkdir $views

# Write the Liberty model and the parasitics of one corner
# Each corner has a session of its own, since a model written with several corners loaded
# takes the slow corner's clock-to-output. The model holds no derate, so the chip's own
# derates act on its arcs.
if {$kind eq "timing"} {
    read_parasitics "" $build/parasitics/views
    file copy -force $build/parasitics/views/$corners.spef $views/${design}_$corners.spef
    write_timing_model -library_name ${design}_$corners -cell_name $design $views/${design}_$corners.lib
    puts "Views: wrote the $corners Liberty model and parasitics"
    exit
}

# Write the abstract and the netlist
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design.v

# Write the constraints of each mode
# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick as they are read. They are read again over the extracted wires, so that
# the pick is that of the routed design and not of its bare cells.
read_parasitics
read_constraints
foreach mode $modes {
    write_sdc -mode $mode $views/${design}_$mode.sdc
}
puts "Views: wrote the abstract, the netlist and the constraints of [join $modes { and }]"
