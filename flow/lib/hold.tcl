# Hold margin at the memory inputs

# Pad the memory inputs that meet hold by less than the margin
# The memories' fast view reads their hold needs at -55 C, where the cells are timed at
# -40 C, so their inputs keep a margin that the rest of the design does without. Each
# input short of it gets a delay cell just outside the halo, and the pass repeats for inputs
# that one cell did not cover. Returns the count of delay cells.
proc pad_memory_hold {margin} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set count 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set padded 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach iterm [$inst getITerms] {
                set name [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $name eq "A_CLK"} {
                    continue
                }
                set pin [get_pins [$inst getName]/$name]
                set slack [get_property $pin slack_min]
                if {$slack eq "" || $slack >= $margin} {
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                set y [expr {$y < $middle ? $y - 15.0 * $units : $y + 15.0 * $units}]
                insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
                    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                    -buffer_name memory_hold -net_name memory_hold
                incr padded
            }
        }
        incr count $padded
        if {$padded == 0} {
            break
        }
    }
    return $count
}

# Hold margin at the input-port registers
# Sign-off counts each port delay from a register near the mean clock arrival, and its choice
# sat 16 ps earlier than the flow's in release 1.0 and 20 ps earlier in the first layout of
# 1.1, where a 50 ps margin left 31 ps in sign-off. Port paths therefore keep 70 ps, and the
# rest of the design the 20 ps of hold repair.
set port_hold_margin 0.07

# Pad the input-port paths that meet hold by less than the margin
# Each register input short of it gets a delay cell, and the pass repeats for inputs that one
# cell did not cover. Returns the count of delay cells.
proc port_hold_ends {margin} {
    set ends {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 2000 \
            -endpoint_path_count 1 -slack_max $margin] {
        dict set ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
    }
    return $ends
}

proc pad_port_hold {margin} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set count 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set padded 0
        dict for {name pin} [port_hold_ends $margin] {
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL"} {
                error "port hold: no pin $name in the database"
            }
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
                -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                -buffer_name port_hold -net_name port_hold
            incr padded
        }
        incr count $padded
        if {$padded == 0} {
            break
        }
    }
    return $count
}
