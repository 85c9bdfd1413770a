# Sides of the lower memory row

# Tell which side of the lower memory row a cell stands on
# The lower row is the one of mirrored memories, and it parts the channel from the filter band.
# A cell south of its middle and west of its east end is on the south side, any other on the
# north side, from where the channel's open east end leads on.
proc memory_side {inst} {
    global lower_row
    if {![info exists lower_row]} {
        set lower_row {}
        foreach macro [[ord::get_db_block] getInsts] {
            if {[[$macro getMaster] isBlock] && [$macro getOrient] eq "MX"} {
                set box [$macro getBBox]
                if {$lower_row eq {}} {
                    set lower_row [list [$box yMin] [$box yMax] [$box xMax]]
                } else {
                    lassign $lower_row y0 y1 x1
                    set lower_row [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}] [expr {max($x1, [$box xMax])}]]
                }
            }
        }
        if {$lower_row eq {}} {
            error "sides: no mirrored memory marks the lower row"
        }
    }
    lassign $lower_row y0 y1 x1
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    expr {$y < ($y0 + $y1) / 2 && $x < $x1 ? "south" : "north"}
}

# Rebuild a buffer tree with one branch on each side of the lower memory row
# The buffers that placement put on the net are taken out, the loads behind them are parted
# by side, and each side gets one buffer at the middle of its loads, so that only the root
# net passes the row. Repair builds each side's tree again afterwards. Returns the loads of
# each side.
proc split_tree {net buffer_cell} {
    set block [ord::get_db_block]

    # Gather the loads behind the buffers
    set loads {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }

    # Hang every load on the root and take the buffers out
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    foreach inst $buffers {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    # Give each side its own buffer
    set counts {}
    foreach side {north south} {
        set pins {}
        set x 0.0
        set y 0.0
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[memory_side $inst] ne $side} {
                continue
            }
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            lassign [$inst getLocation] ix iy
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
        }
        dict set counts $side [llength $pins]
        if {[llength $pins] == 0} {
            continue
        }
        set units [$block getDbUnitsPerMicron]
        set location [list [expr {$x / [llength $pins] / $units}] [expr {$y / [llength $pins] / $units}]]
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] -location $location \
            -buffer_name [$net getName]_$side -net_name [$net getName]_$side
    }
    return $counts
}
