# Open a stage

source flow/peq/setup.tcl
set build build/flow
if {[info exists ::env(PEQ_BUILD)]} {
    set build $::env(PEQ_BUILD)
}
file mkdir $build/reports $build/logs
set_thread_count $threads

# Read the physical views
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# Read the slow corner
read_liberty $cell_lib(slow)
read_liberty $sram_lib(slow)

# Read the design
if {[string match *.v $stage_input]} {
    read_verilog $build/$stage_input
    link_design $design
} else {
    read_db $build/$stage_input
}

# Read the constraints of the mode, functional unless the stage names another
# Every warning stops the stage, so that a constraint that matches nothing is found at once.
if {![info exists sdc_mode]} {
    set sdc_mode func
}
with_output_to_variable sdc_messages {read_sdc constraints/peq_$sdc_mode.sdc}
puts -nonewline $sdc_messages
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $sdc_messages line]} {
    error "constraints: $line"
}

# Read the wire values
source $wire_values
set_dont_use $dont_use_cells

# Apply the layout tool's own settings
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/open.tcl]} {
    source $::env(FLOW_HOOKS)/open.tcl
}
