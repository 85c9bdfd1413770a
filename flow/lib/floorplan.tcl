# Shared floorplan procedures

# Measure a master in microns
proc master_size {master} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]
}

# Sum the cell area as it will stand after the scan swap
# Returns the macros, their area, the area of all other cells, and the area of the cells whose
# names match each pattern of the given dictionary.
proc sum_cell_area {scan_twin patterns} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    set macros {}
    set parts {}
    dict for {part pattern} $patterns {
        dict set parts $part 0.0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
            lappend macros $inst
            continue
        }
        if {[dict exists $scan_twin [$master getName]]} {
            set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
        set cell_area [expr {$cell_area + $area}]
        dict for {part pattern} $patterns {
            if {[regexp $pattern [$inst getName]]} {
                dict set parts $part [expr {[dict get $parts $part] + $area}]
            }
        }
    }
    list $macros $macro_area $cell_area $parts
}

# Derive a die of the given ratio around a core area
# The die of height h and width r h holds the core inside the margins, so that
# (r h - 2 mx) (h - 2 my) is the core area, which gives h. The margins are whole rows and
# sites, so that rows and tracks stay in step, and the height is then rounded up to whole rows.
# Returns the rows and sites of the core.
proc derive_outline {core_target ratio margin_x margin_y row_height site_width} {
    set b [expr {2.0 * $margin_x + 2.0 * $ratio * $margin_y}]
    set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
    set die_height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
    set rows [expr {int(ceil(($die_height - 2.0 * $margin_y) / $row_height))}]
    set die_height [expr {$rows * $row_height + 2.0 * $margin_y}]
    set sites [expr {int(round(($ratio * $die_height - 2.0 * $margin_x) / $site_width))}]
    list $rows $sites
}

# Snap a length to the row grid above the core's bottom
proc row_floor {y} {
    global core_y0 row_height
    expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}
}

# Find the four memories by name
proc find_memories {macros} {
    foreach inst $macros {
        foreach role {tx0 fb0 tx1 fb1} {
            if {[regexp -nocase "(^|\[_./\])${role}(\[_./\]|\$)" [$inst getName]]} {
                set memory($role) $inst
            }
        }
    }
    foreach role {tx0 fb0 tx1 fb1} {
        if {![info exists memory($role)]} {
            error "floorplan: no memory instance named like $role among [llength $macros] macros"
        }
    }
    array get memory
}

# Place one group of pins along an edge
# The pins of a group stand at a fixed pitch from a start, in the order given, and the
# side decides the layer and whether the start is an x or a y.
proc place_pin_row {side names start pitch} {
    global die_width die_height pin_layer_horizontal pin_layer_vertical
    set at $start
    foreach name $names {
        switch $side {
            west { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $at] -force_to_die_boundary }
            east { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $at] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $at 0] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $at $die_height] -force_to_die_boundary }
        }
        set at [expr {$at + $pitch}]
    }
}

# List a bus's bits from bit 0 up
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Read the return-path pin order
# Returns the south and north lists, each from west to east.
proc read_pin_order {path} {
    set pin_order(south) {}
    set pin_order(north) {}
    set side ""
    set file [open $path]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        switch -regexp -- $line {
            {^#S$} { set side south }
            {^#N$} { set side north }
            {^$|^# } {}
            default {
                if {$side eq ""} {
                    error "pin_order.cfg: pin $line comes before #S or #N"
                }
                lappend pin_order($side) $line
            }
        }
    }
    close $file
    if {[llength $pin_order(south)] != 97 || [llength $pin_order(north)] != 97} {
        error "pin_order.cfg: expected 97 pins on each edge, found [llength $pin_order(south)] south and [llength $pin_order(north)] north"
    }
    array get pin_order
}

# Fence cells into a box, or into several boxes given as a list of boxes
# The placer closes a region to all cells outside its group, so only small units get one.
proc fence {name box instances} {
    global units
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    set boxes [expr {[llength [lindex $box 0]] == 4 ? $box : [list $box]}]
    foreach part $boxes {
        lassign $part x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
            [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
        $group addInst $inst
    }
    foreach part $boxes {
        lassign $part x0 y0 x1 y1
        puts [format "Floorplan: %-16s %6d cells in (%.0f %.0f) (%.0f %.0f)" $name [llength $instances] $x0 $y0 $x1 $y1]
    }
}

# Find the register behind a port
proc port_register {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {D Q}} {
            return [$iterm getInst]
        }
    }
    error "floorplan: port $port_name meets no register"
}

# Sum the area of a list of cells
proc cells_area {instances} {
    global units
    set area 0.0
    foreach inst $instances {
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($units * $units)}]
    }
    return $area
}

# Hold each memory's read registers at its pin edge
# The read data leaves the macro about 5.3 ns after the clock, so the registers that take it
# stand in a strip of two rows just past the halo on the pin side. Returns the strip of each
# memory.
proc fence_read_strips {memories halo} {
    global units row_height
    set strips {}
    foreach {role inst} $memories {
        set readers {}
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D"} {
                    lappend readers [$load getInst]
                }
            }
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($units)}]
        set x1 [expr {[$box xMax] / double($units)}]
        if {[$inst getOrient] eq "R0"} {
            set y1 [row_floor [expr {[$box yMin] / double($units) - $halo}]]
            set y0 [expr {$y1 - 2 * $row_height}]
        } else {
            set y0 [expr {[row_floor [expr {[$box yMax] / double($units) + $halo}]] + $row_height}]
            set y1 [expr {$y0 + 2 * $row_height}]
        }
        fence read_$role [list $x0 $y0 $x1 $y1] $readers
        dict set strips $role [list $x0 $y0 $x1 $y1]
    }
    return $strips
}

# Give the glue cells of the top level a unit
# Synthesis leaves some logic outside every unit, the read select of the memory pairs among it.
# A cell outside the channel's group may not stand in the channel, so these cells settled south
# of the lower memory row, and their wires ran round its ends. Each takes the unit of more than
# half of its neighbours, over a few passes since glue cells also drive one another, and is
# left free otherwise, as is the gate that zeroes a transmit sample for both the filter and the
# capture. Nets of more than 16 pins, such as the clock, reset and scan enable, cast no vote.
# Returns the unit of each glue cell, empty where it stays free.
proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+[0-9]*)\.} $name -> unit]} {
        return $unit
    }
    return ""
}
proc glue_units {} {
    set block [ord::get_db_block]
    set glue {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [unit_of [$inst getName]] eq ""} {
            dict set glue [$inst getName] ""
        }
    }
    for {set pass 0} {$pass < 8} {incr pass} {
        set changed 0
        dict for {name unit} $glue {
            set votes {}
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getITerms]] > 16} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    set other_unit [unit_of $other_name]
                    if {$other_unit eq "" && [dict exists $glue $other_name]} {
                        set other_unit [dict get $glue $other_name]
                    }
                    if {$other_name ne $name && $other_unit ne ""} {
                        dict incr votes $other_unit
                    }
                }
            }
            set best ""
            set total [tcl::mathop::+ 0 {*}[dict values $votes]]
            dict for {candidate count} $votes {
                if {2 * $count > $total} {
                    set best $candidate
                }
            }
            if {$best ne $unit} {
                dict set glue $name $best
                incr changed
            }
        }
        if {$changed == 0} {
            break
        }
    }
    set counts {}
    dict for {name unit} $glue {
        dict incr counts [expr {$unit eq "" ? "none" : $unit}]
    }
    puts "Floorplan: [dict size $glue] glue cells by unit: $counts"
    return $glue
}

# List the free cells of the units that a pattern matches, glue cells by their unit
proc unit_cells {pattern glue} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $glue $name]} {
            set name [dict get $glue $name].
        }
        if {[regexp $pattern $name] && [$inst getGroup] eq "NULL"} {
            lappend found $inst
        }
    }
    return $found
}
