# Filter fanout check

set stage_input $::env(CHECK_STAGE)
puts "check_fanout: reading $stage_input"
source flow/lib/open.tcl
set block [ord::get_db_block]

# The specification's limit on the loads of a filter flop
set limit 20
set filter_pattern {^u_fir\.}

# Tell buffers and inverters by their Liberty function
proc is_repeater {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq ""} {
        return 0
    }
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# Count the loads of a net, through buffers and inverters
# A port counts as one load, and each input pin of any other cell as one.
proc count_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr loads [count_loads [$output getNet]]
                }
            }
        } else {
            incr loads
        }
    }
    return $loads
}

# Count the loads of every filter flop
# A flop is a sequential cell with a data pin, which leaves out the clock gates.
set counted {}
foreach inst [$block getInsts] {
    if {![regexp $filter_pattern [$inst getName]] || ![[$inst getMaster] isSequential] || [$inst findITerm D] eq "NULL"} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr loads [count_loads [$iterm getNet]]
        }
    }
    lappend counted [list $loads [$inst getName]]
}
if {[llength $counted] == 0} {
    error "check_fanout: no flop matches $filter_pattern, so nothing was checked"
}

# Report the largest and fail above the limit
set counted [lsort -integer -decreasing -index 0 $counted]
set over 0
foreach item $counted {
    if {[lindex $item 0] > $limit} {
        incr over
    }
}
puts "check_fanout: [llength $counted] filter flops, largest fanout [lindex $counted 0 0] loads, limit $limit"
foreach item [lrange $counted 0 9] {
    puts [format "check_fanout: %4d  %s" {*}$item]
}
if {$over > 0} {
    error "check_fanout: $over filter flops drive more than $limit loads"
}
puts "check_fanout: every filter flop drives $limit loads or fewer"
