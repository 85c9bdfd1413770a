# Extracted parasitics by corner

# Give each cut layer its resistance from the technology LEF
# The kit's wire values for placement estimates set the vias to a tenth of the LEF's resistance
# per cut, and extraction takes whatever the database holds, so the LEF's figures are put back
# before extracting.
proc restore_cut_resistance {} {
    global tech_lef
    set file [open $tech_lef]
    set layer ""
    set restored 0
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            incr restored
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $file
    if {$restored == 0} {
        error "parasitics: no cut resistance found in $tech_lef"
    }
    puts "Parasitics: $restored cut layers take their resistance from the technology LEF"
}

# Extract the routed wires once and read them into every scene
# The kit's rules give nominal wires. The slow corner takes 12% more capacitance and the
# fast one 12% less, which is the spread of the kit's extraction around nominal. A folder of
# SPEF files named after the corners is read instead when one is given. The files of each
# corner are kept in the second folder if one is named.
proc read_parasitics {{folder ""} {keep ""}} {
    global build kit corners scenes
    set spread {slow 1.12 typ 1.0 fast 0.88}
    file mkdir $build/parasitics
    if {$folder eq ""} {
        restore_cut_resistance
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $kit/IHP_rcx_patterns.rules
        set nominal $build/parasitics/[pid].spef
        write_spef $nominal
        set file [open $nominal]
        set text [read $file]
        close $file
        file delete $nominal
        set folder [expr {$keep eq "" ? "$build/parasitics/[pid]" : $keep}]
        file mkdir $folder
        foreach corner $corners {
            set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $spread $corner] PF"]
            set file [open $folder/$corner.spef w]
            puts -nonewline $file $scaled
            close $file
        }
        set made [expr {$keep eq ""}]
    }
    foreach corner $corners {
        if {![file exists $folder/$corner.spef]} {
            error "parasitics: no $folder/$corner.spef"
        }
        if {[llength $scenes]} {
            foreach scene [lsearch -all -inline -glob $scenes *_$corner] {
                read_spef -corner $scene $folder/$corner.spef
            }
        } else {
            read_spef $folder/$corner.spef
        }
    }
    if {[info exists made] && $made} {
        file delete -force $folder
    }
}
