# Open a stage

# Read the settings of the design
# The build names the design's folder under flow/, and release 5.0's is the default.
set flow_folder flow/peq
if {[info exists ::env(PEQ_FLOW)] && $::env(PEQ_FLOW) ne ""} {
    set flow_folder $::env(PEQ_FLOW)
}
source $flow_folder/setup.tcl
set build build/flow
if {[info exists ::env(PEQ_BUILD)]} {
    set build $::env(PEQ_BUILD)
}
file mkdir $build/reports $build/logs
set_thread_count $threads

# Read the physical views
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lef {
    read_lef $lef
}

# Read the timing views of each corner, the slow one unless the stage names more
if {![info exists corners]} {
    set corners slow
}
foreach corner $corners {
    read_liberty $cell_lib($corner)
    foreach library $sram_lib($corner) {
        read_liberty $library
    }
}

# Read the design
if {[string match *.v $stage_input]} {
    read_verilog $build/$stage_input
    link_design $design
} else {
    read_db $build/$stage_input
}

# Read the constraints of each mode, functional unless the stage names others
# With several modes or corners, each pair is a scene named mode_corner. Every warning stops
# the stage, so that a constraint that matches nothing is found at once. The one exception is
# the note that a mode has several scenes, which every command without a scene prints then.
if {![info exists sdc_mode]} {
    set sdc_mode func
}
if {![info exists modes]} {
    set modes [list $sdc_mode]
}
set scenes {}
if {[llength $modes] * [llength $corners] > 1} {
    foreach mode $modes {
        set_mode $mode
    }
    foreach mode $modes {
        foreach corner $corners {
            set libraries [lmap file [concat [list $cell_lib($corner)] $sram_lib($corner)] { file rootname [file tail $file] }]
            define_scene ${mode}_$corner -mode $mode -liberty $libraries
            lappend scenes ${mode}_$corner
        }
    }
}

# Read or reread the constraints of every mode
if {![info exists constraint_folder]} {
    set constraint_folder constraints
}
proc read_constraints {} {
    global modes scenes constraint_folder
    foreach mode $modes {
        if {[llength $scenes]} {
            with_output_to_variable messages {read_sdc -mode $mode $constraint_folder/peq_$mode.sdc}
        } else {
            with_output_to_variable messages {read_sdc $constraint_folder/peq_$mode.sdc}
        }
        puts -nonewline $messages
        foreach line [split $messages \n] {
            if {[regexp {\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> level code] && $code ne "STA-1556"} {
                error "constraints of $mode: $line"
            }
        }
    }
}
read_constraints

# Read the wire values
source $wire_values
set_dont_use $dont_use_cells

# Apply the layout tool's own settings
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/open.tcl]} {
    source $::env(FLOW_HOOKS)/open.tcl
}
