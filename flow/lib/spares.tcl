# Spare cells

# Lay a hexagonal lattice over the registers
# Only lattice points that have a register within their cell are kept.
proc spare_lattice {points pitch offset_x offset_y} {
    set row_step [expr {$pitch * sqrt(3.0) / 2.0}]
    set reach [expr {($pitch / sqrt(3.0) + 1.0) ** 2}]
    set x_max 0.0
    set y_max 0.0
    foreach {x y} $points {
        set x_max [expr {max($x_max, $x)}]
        set y_max [expr {max($y_max, $y)}]
    }
    set centres {}
    set row 0
    for {set y [expr {($offset_y - 1.0) * $row_step}]} {$y < $y_max + $row_step} {set y [expr {$y + $row_step}]} {
        set shift [expr {($row % 2 ? 0.5 : 0.0) + $offset_x - 1.0}]
        for {set x [expr {$shift * $pitch}]} {$x < $x_max + $pitch} {set x [expr {$x + $pitch}]} {
            foreach {px py} $points {
                if {($px - $x) ** 2 + ($py - $y) ** 2 <= $reach} {
                    lappend centres $x $y
                    break
                }
            }
        }
        incr row
    }
    return $centres
}

# Give each register the index of its nearest centre
proc spare_nearest {points centres} {
    set nearest {}
    foreach {px py} $points {
        set best 0
        set best_distance Inf
        set index 0
        foreach {cx cy} $centres {
            set distance [expr {($px - $cx) ** 2 + ($py - $cy) ** 2}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        lappend nearest $best $best_distance
    }
    return $nearest
}

# Largest distance from a register to its nearest centre
proc spare_reach {points centres} {
    set largest 0.0
    foreach {index distance} [spare_nearest $points $centres] {
        set largest [expr {max($largest, $distance)}]
    }
    expr {sqrt($largest)}
}

# Move each centre to the middle of the smallest circle round its registers
# The circle is found by stepping towards the farthest register with shrinking steps, and a
# centre that serves no register is dropped.
proc spare_refine {points centres rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set members {}
        foreach {index distance} [spare_nearest $points $centres] {px py} $points {
            dict lappend members $index $px $py
        }
        set moved {}
        foreach index [lsort -integer [dict keys $members]] {
            set cluster [dict get $members $index]
            set cx 0.0
            set cy 0.0
            foreach {px py} $cluster {
                set cx [expr {$cx + $px}]
                set cy [expr {$cy + $py}]
            }
            set count [expr {[llength $cluster] / 2}]
            set cx [expr {$cx / $count}]
            set cy [expr {$cy / $count}]
            for {set step 1} {$step < 30} {incr step} {
                set far_x $cx
                set far_y $cy
                set far 0.0
                foreach {px py} $cluster {
                    set distance [expr {($px - $cx) ** 2 + ($py - $cy) ** 2}]
                    if {$distance > $far} {
                        set far $distance
                        set far_x $px
                        set far_y $py
                    }
                }
                set cx [expr {$cx + ($far_x - $cx) / ($step + 1)}]
                set cy [expr {$cy + ($far_y - $cy) / ($step + 1)}]
            }
            lappend moved $cx $cy
        }
        set centres $moved
    }
    return $centres
}

# Find the fewest group centres that keep every register within reach
# Lattices of several pitches and offsets are refined, the one with the fewest centres
# within reach is kept, and then each centre, the least used first, is dropped where the
# others still reach every register once refined again.
proc spare_centres {points reach pitches} {
    set best {}
    set best_reach Inf
    foreach pitch $pitches {
        foreach {offset_x offset_y} {0.0 0.0 0.5 0.0 0.0 0.5 0.5 0.5} {
            set centres [spare_refine $points [spare_lattice $points $pitch $offset_x $offset_y] 5]
            set found [spare_reach $points $centres]
            set better [expr {$best eq {} || ($found <= $reach && ($best_reach > $reach || [llength $centres] < [llength $best])) \
                || ($found > $reach && $best_reach > $reach && $found < $best_reach)}]
            if {$better} {
                set best $centres
                set best_reach $found
            }
        }
    }
    if {$best_reach > $reach} {
        return $best
    }
    set served {}
    foreach {index distance} [spare_nearest $points $best] {
        dict incr served $index
    }
    set order [lmap pair [lsort -integer -index 1 [lmap index [dict keys $served] { list $index [dict get $served $index] }]] { lindex $pair 0 }]
    set dropped {}
    foreach index $order {
        set trial {}
        set kept 0
        foreach {cx cy} $best {
            if {$kept != $index && $kept ni $dropped} {
                lappend trial $cx $cy
            }
            incr kept
        }
        set trial [spare_refine $points $trial 3]
        if {[spare_reach $points $trial] <= $reach} {
            lappend dropped $index
        }
    }
    set kept {}
    set index 0
    foreach {cx cy} $best {
        if {$index ni $dropped} {
            lappend kept $cx $cy
        }
        incr index
    }
    spare_refine $points $kept 3
}

# Make a spare cell at a place
proc spare_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "spares: could not make $name as $master"
    }
    set units [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Join a pin to a net
proc spare_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spares: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    $iterm connect $net
}

# Insert one spare group at a place
# The cells are laid in rows around the place and legalized later. Every input, the flops'
# clocks included, is tied to a tie cell of the group, no tie cell takes more than tie_loads
# inputs, and every output is left open. Returns the group's flops.
proc insert_spare_group {group x y flop_count flop_master logic tie_loads} {
    set block [ord::get_db_block]
    set prefix [format "spare_%02d" $group]
    set masters [concat [lrepeat $flop_count $flop_master] $logic]
    set width 0.0
    foreach master $masters {
        set width [expr {$width + [[[ord::get_db] findMaster $master] getWidth] / double([$block getDbUnitsPerMicron])}]
    }
    set row_width [expr {max(12.0, $width / 4.0)}]
    set cursor 0.0
    set row 0
    set cells {}
    set counts {}
    foreach master $masters {
        set kind [string map {sg13g2_ ""} $master]
        dict incr counts $kind
        set name ${prefix}_${kind}_[dict get $counts $kind]
        set row_y [expr {$y + (($row + 1) / 2) * ($row % 2 ? 3.78 : -3.78)}]
        lappend cells [spare_cell $master $name [expr {$x - $row_width / 2.0 + $cursor}] $row_y]
        set cursor [expr {$cursor + [[[ord::get_db] findMaster $master] getWidth] / double([$block getDbUnitsPerMicron])}]
        if {$cursor >= $row_width} {
            set cursor 0.0
            incr row
        }
    }
    set flops [lrange $cells 0 [expr {$flop_count - 1}]]
    set gates [lrange $cells $flop_count end]

    # Sort the tied inputs by the level they need
    set low {}
    set high {}
    foreach flop $flops {
        lappend low [list $flop CLK] [list $flop D] [list $flop SCD] [list $flop SCE]
        lappend high [list $flop RESET_B]
    }
    set free {}
    foreach inst $gates {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend free [list $inst [[$iterm getMTerm] getName]]
            }
        }
    }

    # Tie them, low and high in turn, the free inputs filling each tie cell
    set ties {}
    set tie_count 0
    set turn 0
    while {[llength $low] || [llength $high] || [llength $free]} {
        if {[llength $low] && ([llength $high] == 0 || $turn == 0)} {
            set level low
        } elseif {[llength $high]} {
            set level high
        } else {
            set level [expr {$turn ? "high" : "low"}]
        }
        set turn [expr {1 - $turn}]
        incr tie_count
        set master [expr {$level eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
        set tie [spare_cell $master ${prefix}_tie_$tie_count [expr {$x + $row_width / 2.0}] [expr {$y + ($tie_count % 2 ? 3.78 : -3.78) * (($tie_count + 1) / 2)}]]
        set net [odb::dbNet_create $block ${prefix}_tied_$tie_count]
        spare_connect $tie [expr {$level eq "low" ? "L_LO" : "L_HI"}] $net
        set loads [expr {$level eq "low" ? $low : $high}]
        set taken [lrange $loads 0 [expr {$tie_loads - 1}]]
        set rest [lrange $loads [llength $taken] end]
        if {$level eq "low"} {
            set low $rest
        } else {
            set high $rest
        }
        set room [expr {$tie_loads - [llength $taken]}]
        if {$room > 0} {
            lappend taken {*}[lrange $free 0 [expr {$room - 1}]]
            set free [lrange $free $room end]
        }
        foreach pair $taken {
            spare_connect {*}$pair $net
        }
        lappend ties $tie
        set_dont_touch [get_nets [$net getName]]
    }

    # Keep every spare as it is
    foreach inst [concat $flops $gates $ties] {
        set_dont_touch [get_cells [$inst getName]]
    }
    return $flops
}
