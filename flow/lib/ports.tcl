# Cells at the pins
# Under the port loading rule every signal input's first cell and every signal output's last
# cell stand at the pin, and each clock port drives its tree's root there, so that a pin's
# load is one cell's input and a short wire, whatever the placement of the logic. The cells
# are placed on the free sites nearest their pins and held there (FIRM), and neither they nor
# the nets between them and the pins may be changed by repair.

# Tell the edge of the die that a pin lies on
proc port_edge {bterm} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set distances [list \
        [list west [expr {[$box xMin] - [$die xMin]}]] \
        [list east [expr {[$die xMax] - [$box xMax]}]] \
        [list south [expr {[$box yMin] - [$die yMin]}]] \
        [list north [expr {[$die yMax] - [$box yMax]}]]]
    lindex [lsort -integer -index 1 $distances] 0 0
}

# Give the middle of a pin in database units
proc port_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the sites that fixed cells and memories with their halos already take, row by row
# Each row gets a list of taken spans {x0 x1} in database units.
proc port_taken_spans {} {
    global port_rows port_taken
    set block [ord::get_db_block]
    set port_rows [$block getRows]
    array unset port_taken
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
                continue
            }
        } elseif {![$inst isFixed]} {
            continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach row $port_rows {
        set box [$row getBBox]
        set spans {}
        foreach taken $boxes {
            lassign $taken x0 y0 x1 y1
            if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
                lappend spans [list $x0 $x1]
            }
        }
        set port_taken([$row getName],[$box yMin],[$box xMin]) $spans
    }
}

# Find the free place in a row nearest to a wanted x for a cell of a width
# Returns the x of the cell's lower left corner, or {} where the row has no room.
proc port_row_place {row width want_x} {
    global port_taken
    set box [$row getBBox]
    set key [$row getName],[$box yMin],[$box xMin]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set last [expr {[$box xMax] - $width}]
    set candidates [list [expr {$want_x - $width / 2}]]
    foreach span $port_taken($key) {
        lassign $span x0 x1
        lappend candidates [expr {$x0 - $width}] $x1
    }
    set best {}
    foreach x $candidates {
        set x [expr {$origin + round(double($x - $origin) / $site) * $site}]
        if {$x < $origin} {
            set x $origin
        }
        if {$x > $last} {
            set x [expr {$origin + (($last - $origin) / $site) * $site}]
        }
        set free 1
        foreach span $port_taken($key) {
            lassign $span x0 x1
            if {$x < $x1 && $x + $width > $x0} {
                set free 0
                break
            }
        }
        if {$free && ($best eq {} || abs($x + $width / 2 - $want_x) < abs($best + $width / 2 - $want_x))} {
            set best $x
        }
    }
    return $best
}

# Find the free site nearest a pin for a cell of a width and take it
# Rows within the reach of the pin are tried, and the place with the shortest Manhattan way
# from the pin's middle to the cell's middle is taken. Returns the way in database units, the
# row and the x of the cell.
proc port_find_site {bterm width reach} {
    global port_rows port_taken
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [port_centre $bterm] pin_x pin_y
    set best {}
    foreach row $port_rows {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($row_y - $pin_y) > $reach * $units && [port_edge $bterm] in {west east}} {
            continue
        }
        set want_x [expr {min(max($pin_x, [$box xMin]), [$box xMax])}]
        if {abs($want_x - $pin_x) + abs($row_y - $pin_y) > 2 * $reach * $units} {
            continue
        }
        set x [port_row_place $row $width $want_x]
        if {$x eq {}} {
            continue
        }
        set cost [expr {abs($x + $width / 2 - $pin_x) + abs($row_y - $pin_y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $row $x]
        }
    }
    if {$best eq {}} {
        error "ports: no free site within [expr {2 * $reach}] um of [$bterm getName]"
    }
    lassign $best cost row x
    set box [$row getBBox]
    lappend port_taken([$row getName],[$box yMin],[$box xMin]) [list $x [expr {$x + $width}]]
    return $best
}

# Put a cell on a row at an x and hold it there
proc port_put_cell {inst row x} {
    set block [ord::get_db_block]
    set box [$row getBBox]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM

    # Let a cell that stands in a fence join its group, since a fence is closed to other cells
    foreach region [$block getRegions] {
        foreach fence_box [$region getBoundaries] {
            if {$x >= [$fence_box xMin] && $x < [$fence_box xMax] && [$box yMin] >= [$fence_box yMin] && [$box yMin] < [$fence_box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
            }
        }
    }
}

# Place a cell on the free site nearest its pin and hold it there
proc port_place_cell {inst bterm reach} {
    lassign [port_find_site $bterm [[$inst getMaster] getWidth] $reach] cost row x
    port_put_cell $inst $row $x
    expr {double($cost) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Keep the site nearest a clock pin free for the root of its tree
# The root is made by the clock stage, after the other pin cells stand, so its site is taken
# first and kept by a placement blockage, whose box the block keeps as a property.
proc port_reserve_root {port cell reach} {
    set block [ord::get_db_block]
    set width [[[ord::get_db] findMaster $cell] getWidth]
    lassign [port_find_site [$block findBTerm $port] $width $reach] cost row x
    set box [$row getBBox]
    odb::dbBlockage_create $block $x [$box yMin] [expr {$x + $width}] [$box yMax]
    odb::dbStringProperty_create $block root_site_$port [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
    puts [format "Ports: site of the %s root kept at %.1f um from its pin" $port [expr {double($cost) / [$block getDbUnitsPerMicron]}]]
}

# Give the cell of a port's group where the design names one, else a default
# A port's own name is looked up first, then its bus.
proc port_group_cell {port default} {
    if {![info exists ::port_group_cell]} {
        return $default
    }
    regsub {\[[0-9]+\]$} $port {} group
    foreach name [list $port $group] {
        if {[dict exists $::port_group_cell $name]} {
            return [dict get $::port_group_cell $name]
        }
    }
    return $default
}

# Open a column along the core's west edge in the placement blockages that start there
# The column is kept for the pin cells: once they stand, port_close_column blocks its free
# sites again, so that no other cell takes them and the passage keeps its tracks.
proc port_open_column {width} {
    global port_column_boxes
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x1 [expr {[$core xMin] + round($width * [$block getDbUnitsPerMicron])}]
    set port_column_boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] != [$core xMin] || [$box xMax] <= $x1} {
            continue
        }
        set rest [list $x1 [$box yMin] [$box xMax] [$box yMax]]
        lappend port_column_boxes [list [$box xMin] [$box yMin] $x1 [$box yMax]]
        odb::dbBlockage_destroy $blockage
        odb::dbBlockage_create $block {*}$rest
    }
    if {[llength $port_column_boxes] == 0} {
        error "ports: no placement blockage starts at the core's west edge"
    }
    foreach box $port_column_boxes {
        lassign $box x0 y0 x1 y1
        set units [$block getDbUnitsPerMicron]
        puts [format "Ports: column x %.2f to %.2f um, y %.2f to %.2f um opened for the pin cells" \
            [expr {double($x0) / $units}] [expr {double($x1) / $units}] [expr {double($y0) / $units}] [expr {double($y1) / $units}]]
    }
}

# Block the sites of the opened column that no pin cell took
proc port_close_column {} {
    global port_column_boxes port_rows port_taken
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cells 0
    set blocked 0.0
    foreach column $port_column_boxes {
        lassign $column cx0 cy0 cx1 cy1
        foreach row $port_rows {
            set box [$row getBBox]
            if {[$box yMax] <= $cy0 || [$box yMin] >= $cy1 || [$box xMin] >= $cx1 || [$box xMax] <= $cx0} {
                continue
            }
            set y0 [expr {max([$box yMin], $cy0)}]
            set y1 [expr {min([$box yMax], $cy1)}]
            set key [$row getName],[$box yMin],[$box xMin]
            set spans [lsort -integer -index 0 [lmap span $port_taken($key) {
                lassign $span x0 x1
                expr {$x0 < $cx1 && $x1 > $cx0 ? [list [expr {max($x0, $cx0)}] [expr {min($x1, $cx1)}]] : [continue]}
            }]]
            set x [expr {max($cx0, [$box xMin])}]
            foreach span [concat $spans [list [list $cx1 $cx1]]] {
                lassign $span x0 x1
                if {$x0 > $x} {
                    odb::dbBlockage_create $block $x $y0 $x0 $y1
                    set blocked [expr {$blocked + double($x0 - $x) * ($y1 - $y0) / $units / $units}]
                }
                set x [expr {max($x, $x1)}]
            }
            incr cells [llength $spans]
        }
    }
    puts [format "Ports: column closed again around %d taken places, %.1f um2 of free sites blocked" $cells $blocked]
}

# Hold a pin cell and the net between it and the pin against every later change
proc port_hold {inst net} {
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
}

# Put the first cell of every signal input and the last cell of every signal output at its pin
# Every signal input must already drive a single buffer, and every signal output must be driven
# by a buffer that drives nothing else. Each such buffer becomes the cell given for its
# direction, is placed at its pin and held. Inputs that drive no cell are listed and left
# alone. The clock ports get their roots in the clock stage, on sites kept for them here.
proc place_port_cells {input_cell output_cell clock_cell reach clock_ports} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    port_taken_spans
    foreach port $clock_ports {
        port_reserve_root $port $clock_cell $reach
    }
    set report {}
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        set port [$bterm getName]
        set net [$bterm getNet]
        if {[$bterm getSigType] in {POWER GROUND} || $port in $clock_ports} {
            continue
        }
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            puts "Ports: $port drives no cell"
            lappend report [list $port none - 0.0]
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set iterms [$net getITerms]
            set inst [[lindex $iterms 0] getInst]
            if {[llength $iterms] != 1 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                error "ports: input $port does not drive a single buffer"
            }
            set cell $input_cell
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [llength [$net getITerms]] != 1} {
                error "ports: output $port is not driven by a cell of its own"
            }
            set inst [$driver getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                error "ports: output $port is driven by [[$inst getMaster] getName], not a buffer"
            }
            set cell $output_cell
        }
        set cell [port_group_cell $port $cell]
        $inst swapMaster [$db findMaster $cell]
        lappend report [list $port [$inst getName] $cell [port_place_cell $inst $bterm $reach]]
        port_hold $inst $net
    }
    set placed [lmap entry $report { expr {[lindex $entry 2] ne "-" ? [lindex $entry 3] : [continue]} }]
    puts [format "Ports: %d pin cells placed, at most %.1f um from their pins (pin middle to cell middle), %d ports without a cell" \
        [llength $placed] [tcl::mathfunc::max {*}$placed] [expr {[llength $report] - [llength $placed]}]]
    return $report
}

# Move the root of a clock port's tree to its pin and hold it there
# The tree builder puts the root buffer near the middle of the sinks, so the port would drive
# the wire to it. At the pin, the root drives that wire itself, and the port drives only the
# root's input.
proc place_clock_root {port cell reach} {
    global clock_root
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set iterms [$net getITerms]
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        error "ports: $port does not drive a single root buffer"
    }
    if {[[$inst getMaster] getName] ne $cell} {
        error "ports: the root of $port is [[$inst getMaster] getName], not $cell"
    }
    set property [odb::dbStringProperty_find $block root_site_$port]
    if {$property eq "NULL"} {
        error "ports: no site kept for the root of $port"
    }
    set site [$property getValue]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $site} {
            odb::dbBlockage_destroy $blockage
        }
    }
    odb::dbProperty_destroy $property
    lassign $site x y
    set row {}
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] == $y && $x >= [$box xMin] && $x < [$box xMax]} {
            set row $candidate
        }
    }
    port_put_cell $inst $row $x
    lassign [port_centre $bterm] pin_x pin_y
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double([$block getDbUnitsPerMicron])}]
    port_hold $inst $net
    set clock_root($port) $inst
    puts [format "Ports: %s drives its root %s (%s) at %.1f um from its pin" $port [$inst getName] $cell $distance]
    return $inst
}

# Give the net that a clock port's other branches hang on: the output of its root where the
# root stands at the pin, else the port's own net
proc clock_port_net {port} {
    global clock_root
    if {[info exists clock_root($port)]} {
        return [[$clock_root($port) findITerm X] getNet]
    }
    [[ord::get_db_block] findBTerm $port] getNet
}
