# Global-route overflow by floorplan region

proc fail {message} {
    puts "report_congestion: FAIL $message"
    error "report_congestion: $message"
}

# Take the stage
set stage_input 5_1_grt.odb
if {[info exists ::env(REPORT_STAGE)] && $::env(REPORT_STAGE) ne ""} {
    set stage_input $::env(REPORT_STAGE)
}
set database [expr {[info exists ::env(PEQ_BUILD)] ? $::env(PEQ_BUILD) : "build/flow"}]/$stage_input
if {![file exists $database]} {
    fail "no database $database"
}

puts "report_congestion: reading $database"
source flow/lib/open.tcl
if {[info exists ::env(REPORT_THREADS)]} {
    set_thread_count $::env(REPORT_THREADS)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set stem [file rootname [file tail $stage_input]]
set router_file $build/reports/${stem}_congestion.rpt
set report_file $build/reports/${stem}_congestion_regions.rpt
set gcell_file $build/reports/${stem}_congestion_gcells.tsv

proc um {value} {
    global units
    expr {$value / double($units)}
}

# Drop the stage's own congestion markers
# An update without overflow stores no markers, so the old ones would be read as its own.
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
}

# Update the stored global routes
# The routes that the stage saved are read back with the database, with the capacities that
# its layer adjustments left. An incremental update without edits reroutes nothing and has the
# router count the overflow and write its per-gcell report again, so the figures below are
# those of the stage as it was saved.
puts "report_congestion: updating the stored global routes"
file delete -force $router_file
global_route -start_incremental
with_output_to_variable messages {
    global_route -end_incremental -congestion_report_file $router_file -verbose
}
puts -nonewline $messages

# Read the routed net count and the layer table
set routed_nets ""
set in_table 0
set layer_overflow {}
set layer_demand {}
set layer_resource {}
set table_total ""
foreach line [split $messages \n] {
    regexp {GRT-0014\] Routed nets: ([0-9]+)} $line -> routed_nets
    if {[string match {*GRT-0096]*} $line]} {
        set in_table 1
        continue
    }
    if {!$in_table} {
        continue
    }
    set fields [regexp -inline -all {[^\s/%]+} $line]
    if {[llength $fields] != 7 || ![string is integer [lindex $fields 1]]} {
        continue
    }
    lassign $fields name resource demand usage max_horizontal max_vertical overflow
    if {$name eq "Total"} {
        set table_total $overflow
        set in_table 0
    } else {
        dict set layer_overflow $name $overflow
        dict set layer_demand $name $demand
        dict set layer_resource $name $resource
    }
}
if {$routed_nets eq ""} {
    fail "the router printed no count of routed nets, so the update did not run"
}
if {$routed_nets == 0} {
    fail "$stage_input holds no global routes"
}
if {$table_total eq "" || [dict size $layer_overflow] == 0} {
    fail "no layer table with a total row in the router's output"
}

# Split the router's overflow by direction
set router_tracks(horizontal) 0
set router_tracks(vertical) 0
set layer_sum 0
dict for {name overflow} $layer_overflow {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        fail "the layer table names $name, which the technology lacks"
    }
    incr layer_sum $overflow
    if {$overflow == 0} {
        continue
    }
    switch [$layer getDirection] {
        HORIZONTAL { incr router_tracks(horizontal) $overflow }
        VERTICAL { incr router_tracks(vertical) $overflow }
        default { fail "$name carries $overflow overflow tracks but has no preferred direction" }
    }
}
if {$layer_sum != $table_total} {
    fail "the layers of the table add up to $layer_sum tracks, its total row says $table_total"
}

# Read the gcell grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "$stage_input has no gcell grid"
}
set die [$block getDieArea]
set grid_x [lsort -integer [$grid getGridX]]
set grid_y [lsort -integer [$grid getGridY]]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
    fail "the gcell grid has [llength $grid_x] x [llength $grid_y] lines"
}
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
puts [format "report_congestion: %d x %d gcells, %.2f um pitch" $columns $rows \
    [um [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]]]

# Find the four memories by name
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    foreach role {tx0 fb0 tx1 fb1} {
        if {[regexp -nocase "(^|\[_./\])${role}(\[_./\]|\$)" [$inst getName]]} {
            set memory($role) $inst
        }
    }
}
foreach role {tx0 fb0 tx1 fb1} {
    if {![info exists memory($role)]} {
        fail "no memory instance named like $role among [llength $macros] macros"
    }
    set box($role) [list [[$memory($role) getBBox] xMin] [[$memory($role) getBBox] yMin] \
        [[$memory($role) getBBox] xMax] [[$memory($role) getBBox] yMax]]
}

# Check the sandwich
# TX0 and FB0 form the top row, unmirrored, and TX1 and FB1 the mirrored row below it. Each
# row holds its transmit memory west of its feedback memory.
foreach {role orient} {tx0 R0 fb0 R0 tx1 MX fb1 MX} {
    if {[$memory($role) getOrient] ne $orient} {
        fail "[$memory($role) getName] is placed [$memory($role) getOrient], not $orient"
    }
}
foreach {west east} {tx0 fb0 tx1 fb1} {
    lassign $box($west) west_x0 west_y0 west_x1 west_y1
    lassign $box($east) east_x0 east_y0 east_x1 east_y1
    if {$west_y0 != $east_y0 || $west_y1 != $east_y1} {
        fail "[$memory($west) getName] and [$memory($east) getName] do not share a row"
    }
    if {$west_x1 >= $east_x0} {
        fail "[$memory($west) getName] does not lie west of [$memory($east) getName]"
    }
}
lassign $box(tx0) top_west_x0 top_y0 top_west_x1 top_y1
lassign $box(fb0) top_east_x0 - top_east_x1 -
lassign $box(tx1) lower_west_x0 lower_y0 lower_west_x1 lower_y1
lassign $box(fb1) lower_east_x0 - lower_east_x1 -
if {$lower_y1 >= $top_y0} {
    fail "the lower memory row does not lie below the top row"
}
set sandwich_x1 [expr {max($top_east_x1, $lower_east_x1)}]

# Find the corridor from the pass-through fences
# The corridor is where the fences of the pass-through stages overlap, a margin beyond the first
# and the last return-path pin. It runs either along the core's east edge or through the passage
# between the memories of each row.
set corridor_edges {}
foreach name {passthrough_in passthrough_out} {
    set region [$block findRegion $name]
    if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
        fail "no fence $name with one box, so the corridor can't be found"
    }
    set fence_box [lindex [$region getBoundaries] 0]
    lappend corridor_edges [list [$fence_box xMin] [$fence_box xMax]]
}
lassign [lindex $corridor_edges 0] corridor_x0 corridor_x1
foreach span $corridor_edges {
    set corridor_x0 [expr {max($corridor_x0, [lindex $span 0])}]
    set corridor_x1 [expr {min($corridor_x1, [lindex $span 1])}]
}
if {$corridor_x0 >= $corridor_x1} {
    fail "the pass-through fences share no x range, so the corridor can't be found"
}

# Lay out the regions
# A gcell belongs to the first region whose boxes hold its centre, and to other when none does.
# The boxes tile the core but for a sliver above the top row, and other takes the die margins.
# The south band, where the lower row leaves one, is cut in thirds of its width west of the
# corridor, or of the whole core where the corridor runs through the middle. The north band
# above the top row, the east passage beside the rows and the register column between the rows
# and the corridor are counted where the floorplan has them. The middle passages belong to the
# corridor where it runs through them.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set east_corridor [expr {$corridor_x1 == $core_x1}]
set band_end [expr {$east_corridor ? $corridor_x0 : $core_x1}]
set third [expr {($band_end - $core_x0) / 3.0}]
set band_x1 [expr {round($core_x0 + $third)}]
set band_x2 [expr {round($core_x0 + 2.0 * $third)}]
set gcell_pitch [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set regions [list \
    memories [list $box(tx0) $box(fb0) $box(tx1) $box(fb1)] \
    corridor [list [list $corridor_x0 $core_y0 $corridor_x1 $core_y1]]]
if {$lower_y0 - $core_y0 >= 2 * $gcell_pitch} {
    lappend regions \
        band_west [list [list $core_x0 $core_y0 $band_x1 $lower_y0]] \
        band_middle [list [list $band_x1 $core_y0 $band_x2 $lower_y0]] \
        band_east [list [list $band_x2 $core_y0 $band_end $lower_y0]]
}
lappend regions west_passage [list [list $core_x0 $top_y0 $top_west_x0 $top_y1] [list $core_x0 $lower_y0 $lower_west_x0 $lower_y1]]
if {$east_corridor} {
    lappend regions \
        middle_top [list [list $top_west_x1 $top_y0 $top_east_x0 $top_y1]] \
        middle_lower [list [list $lower_west_x1 $lower_y0 $lower_east_x0 $lower_y1]]
} else {
    lappend regions east_passage [list [list $top_east_x1 $top_y0 $core_x1 $top_y1] [list $lower_east_x1 $lower_y0 $core_x1 $lower_y1]]
}
lappend regions channel [list [list $core_x0 $lower_y1 $sandwich_x1 $top_y0]]
if {$core_y1 - $top_y1 >= 2 * $gcell_pitch} {
    lappend regions north_band [list [list $core_x0 $top_y1 $core_x1 $core_y1]]
}
if {$east_corridor && $corridor_x0 - $sandwich_x1 >= 2 * $gcell_pitch} {
    lappend regions register_column [list [list $sandwich_x1 $lower_y0 $corridor_x0 $core_y1]]
}
set region_names [concat [dict keys $regions] other]
foreach {region boxes} $regions {
    foreach region_box $boxes {
        lassign $region_box x0 y0 x1 y1
        if {$x0 >= $x1 || $y0 >= $y1} {
            fail [format "%s has no area, box (%.2f %.2f) (%.2f %.2f) um" $region [um $x0] [um $y0] [um $x1] [um $y1]]
        }
        puts [format "report_congestion: %-15s box (%.2f %.2f) (%.2f %.2f) um" $region [um $x0] [um $y0] [um $x1] [um $y1]]
    }
}

# Sort every gcell into a region
foreach region $region_names {
    set gcells($region) 0
    set area($region) 0.0
}
for {set column 0} {$column < $columns} {incr column} {
    set x0 [lindex $grid_x $column]
    set x1 [lindex $grid_x $column+1]
    set x [expr {($x0 + $x1) / 2.0}]
    for {set row 0} {$row < $rows} {incr row} {
        set y0 [lindex $grid_y $row]
        set y1 [lindex $grid_y $row+1]
        set y [expr {($y0 + $y1) / 2.0}]
        set home other
        if {$x >= $core_x0 && $x < $core_x1 && $y >= $core_y0 && $y < $core_y1} {
            foreach {region boxes} $regions {
                foreach region_box $boxes {
                    lassign $region_box bx0 by0 bx1 by1
                    if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
                        set home $region
                        break
                    }
                }
                if {$home ne "other"} {
                    break
                }
            }
        }
        set region_of($column,$row) $home
        incr gcells($home)
        set area($home) [expr {$area($home) + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]] / 1e6}]
    }
}
foreach region $region_names {
    if {$gcells($region) == 0} {
        fail "$region holds the centre of no gcell"
    }
}

# Read the router's markers
# Each marker is one gcell edge in one direction, with every layer of that direction summed.
# Its overflow adds up the overflow of each layer, so a marker can show overflow while its
# usage stays under the summed capacity.
set category [$block findMarkerCategory "Global route"]
if {$category eq "NULL"} {
    if {$table_total != 0} {
        fail "the router counts $table_total overflow tracks but left no markers"
    }
    set markers {}
} else {
    set markers {}
    foreach direction {Horizontal Vertical} {
        set subcategory [$category findMarkerCategory "$direction congestion"]
        if {$subcategory ne "NULL"} {
            foreach marker [$subcategory getMarkers] {
                lappend markers [list [string tolower $direction] $marker]
            }
        }
    }
    if {[llength $markers] != [$category getMarkerCount]} {
        fail "[$category getMarkerCount] markers from the router, of which [llength $markers] are horizontal or vertical"
    }
}

# Check the markers against the router's file
set file_entries 0
if {[file exists $router_file]} {
    set file [open $router_file]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} {
            incr file_entries
        }
    }
    close $file
} elseif {[llength $markers] > 0} {
    fail "the router wrote no report to $router_file"
}
if {$file_entries != [llength $markers]} {
    fail "$router_file holds $file_entries entries, the router left [llength $markers] markers"
}

# Sort the overflow into the regions
foreach region $region_names {
    set edges($region) 0
    set tracks($region) 0
    set horizontal_tracks($region) 0
    set highest($region) -1.0
    set worst($region) ""
}
set tracks(horizontal) 0
set tracks(vertical) 0
foreach entry $markers {
    lassign $entry direction marker
    if {![regexp {^capacity:([0-9]+) usage:([0-9]+) congestion:([0-9]+)$} [$marker getComment] -> capacity usage overflow]} {
        fail "marker [$marker getName] reads '[$marker getComment]'"
    }
    set marker_box [$marker getBBox]
    set column [lsearch -exact -integer $grid_x [$marker_box xMin]]
    set row [lsearch -exact -integer $grid_y [$marker_box yMin]]
    if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows
        || [lindex $grid_x $column+1] != [$marker_box xMax] || [lindex $grid_y $row+1] != [$marker_box yMax]} {
        fail [format "marker box (%.2f %.2f) (%.2f %.2f) um is not one gcell" \
            [um [$marker_box xMin]] [um [$marker_box yMin]] [um [$marker_box xMax]] [um [$marker_box yMax]]]
    }
    if {[info exists seen($direction,$column,$row)]} {
        fail "gcell $column $row has two $direction markers"
    }
    set seen($direction,$column,$row) $overflow
    set marker_figures($direction,$column,$row) [list $capacity $usage $overflow]
    set region $region_of($column,$row)
    incr edges($region)
    incr tracks($region) $overflow
    incr tracks($direction) $overflow
    if {$direction eq "horizontal"} {
        incr horizontal_tracks($region) $overflow
    }
    set percent [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 1e9}]
    if {$percent > $highest($region)} {
        set highest($region) $percent
        set worst($region) [format "%s at (%.1f %.1f)" $direction \
            [um [expr {([$marker_box xMin] + [$marker_box xMax]) / 2.0}]] \
            [um [expr {([$marker_box yMin] + [$marker_box yMax]) / 2.0}]]]
    }
}

# Write the router's routes
# The routes that the update holds are those read back with the database. They are written
# as segments from gcell to gcell, which give the usage of each layer on every edge.
set segment_file $build/reports/${stem}_segments.txt
file delete -force $segment_file
write_global_route_segments $segment_file
if {![file exists $segment_file]} {
    fail "the router wrote no segments to $segment_file"
}

# Take the signal layers of the router's table
set signal_layers {}
foreach layer_object [$tech getLayers] {
    set name [$layer_object getName]
    if {[dict exists $layer_demand $name] && [dict get $layer_resource $name] > 0} {
        lappend signal_layers $name
        set layer_direction($name) [string tolower [$layer_object getDirection]]
        set layer_of($name) $layer_object
    }
}
if {[llength $signal_layers] == 0} {
    fail "the router's table has no layer with capacity"
}

# Find the tracks that a net takes on each layer
# A net with a non-default rule takes ceil((width + 2 spacing) / pitch) tracks of a layer,
# and every other net one. The sums are held to the router's demand column below.
proc track_cost {net layer_name} {
    global layer_of cost_cache
    if {[info exists cost_cache($net,$layer_name)]} {
        return $cost_cache($net,$layer_name)
    }
    set cost 1
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer_of($layer_name)]
        if {$layer_rule ne "NULL"} {
            set pitch [$layer_of($layer_name) getPitch]
            set cost [expr {int(ceil(double([$layer_rule getWidth] + 2 * [$layer_rule getSpacing]) / $pitch))}]
        }
    }
    set cost_cache($net,$layer_name) $cost
}

# Tell the added buffers and inverters
proc is_added_repeater {inst} {
    global repeater_cache
    if {[$inst getSourceType] ne "TIMING"} {
        return 0
    }
    set name [[$inst getMaster] getName]
    if {![info exists repeater_cache($name)]} {
        set cell [get_lib_cells -quiet */$name]
        set repeater_cache($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $repeater_cache($name)
}

# Walk back to the net in front of the added buffers
proc tree_root {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![$driver isOutputSignal] || ![is_added_repeater [$driver getInst]]} {
        return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [tree_root [$iterm getNet]]
        }
    }
    return $net
}

# Collect the loads at the ends of a buffer tree
# Clock, reset and scan pins are left out, since every unit shares those nets.
proc tree_loads {net} {
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends "port [$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_added_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set ends [concat $ends [tree_loads [$output getNet]]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] ni {RESET_B SCD SCE} && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            lappend ends [$inst getName]
        }
    }
    return $ends
}

# Mark the pass-through nets
# A net belongs to the pass-through when the driver and every load of its buffer tree are
# u_passthrough cells or rp_ ports.
proc is_passthrough {net} {
    global passthrough_cache
    if {[$net getSigType] ne "SIGNAL"} {
        return 0
    }
    set root [tree_root $net]
    if {![info exists passthrough_cache($root)]} {
        set ends [tree_loads $root]
        set driver [$root getFirstOutput]
        if {$driver ne "NULL" && [$driver isOutputSignal]} {
            lappend ends [[$driver getInst] getName]
        }
        foreach bterm [$root getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend ends "port [$bterm getName]"
            }
        }
        set inside [expr {[llength $ends] > 0}]
        foreach end $ends {
            if {![regexp {^u_passthrough\.|^port rp_(in|out)_} $end]} {
                set inside 0
            }
        }
        set passthrough_cache($root) $inside
    }
    return $passthrough_cache($root)
}

# Count the routes' tracks on every gcell edge
# Edge (column, row) of a horizontal layer joins a gcell to its east neighbour, and of a
# vertical layer to its north neighbour, as in the router's own grid.
puts "report_congestion: counting the tracks of the routes in $segment_file"
set file [open $segment_file]
set net_name ""
set net_edges {}
set segment_nets 0
set passthrough_nets 0
while {[gets $file line] >= 0} {
    set fields [regexp -inline -all {\S+} $line]
    if {$fields eq "("} {
        continue
    }
    if {[llength $fields] == 1 && $fields ne ")"} {
        set net_name [lindex $fields 0]
        set net_edges {}
        continue
    }
    if {$fields eq ")"} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            fail "$segment_file names a net $net_name that the database lacks"
        }
        set passthrough [is_passthrough $net]
        incr segment_nets
        incr passthrough_nets $passthrough
        foreach edge $net_edges {
            set cost [track_cost $net [lindex $edge 0]]
            set key [join $edge ,]
            incr edge_usage($key) $cost
            if {$passthrough} {
                incr edge_passthrough($key) $cost
            }
        }
        continue
    }
    lassign $fields x1 y1 layer1 x2 y2 layer2
    if {$layer1 ne $layer2 || ($x1 == $x2 && $y1 == $y2)} {
        continue
    }
    if {![info exists layer_direction($layer1)]} {
        fail "$net_name has a segment on $layer1, which carries no signals"
    }
    set column1 [lsearch -bisect -integer $grid_x $x1]
    set column2 [lsearch -bisect -integer $grid_x $x2]
    set row1 [lsearch -bisect -integer $grid_y $y1]
    set row2 [lsearch -bisect -integer $grid_y $y2]
    if {$row1 == $row2 && $layer_direction($layer1) eq "horizontal"} {
        for {set column [expr {min($column1, $column2)}]} {$column < max($column1, $column2)} {incr column} {
            set edge [list $layer1 $column $row1]
            if {$edge ni $net_edges} {
                lappend net_edges $edge
            }
        }
    } elseif {$column1 == $column2 && $layer_direction($layer1) eq "vertical"} {
        for {set row [expr {min($row1, $row2)}]} {$row < max($row1, $row2)} {incr row} {
            set edge [list $layer1 $column1 $row]
            if {$edge ni $net_edges} {
                lappend net_edges $edge
            }
        }
    } else {
        fail "$net_name runs from ($x1 $y1) to ($x2 $y2) against the direction of $layer1"
    }
}
close $file
if {$segment_nets != $routed_nets} {
    fail "$segment_file holds $segment_nets nets, the router routed $routed_nets"
}
puts "report_congestion: $segment_nets routed nets, $passthrough_nets of them in the pass-through"

# Split every edge by layer
# The router keeps each layer's tracks and usage per gcell in the database, where the usage
# counts the tracks that its adjustments and the obstructions take as used. Capacity is
# therefore the tracks less what the usage holds beyond the routes.
foreach region $region_names {
    foreach name $signal_layers {
        set layer_capacity($region,$name) 0
        set layer_usage($region,$name) 0
        set layer_tracks($region,$name) 0
        set layer_over_edges($region,$name) 0
    }
}
foreach name $signal_layers {
    set layer_usage_sum($name) 0
    set layer_overflow_sum($name) 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            if {($layer_direction($name) eq "horizontal" && $column == $columns - 1)
                || ($layer_direction($name) eq "vertical" && $row == $rows - 1)} {
                continue
            }
            set tracks_here [expr {int([$grid getCapacity $layer_of($name) $column $row])}]
            set stored [expr {int([$grid getUsage $layer_of($name) $column $row])}]
            set key $name,$column,$row
            set usage [expr {[info exists edge_usage($key)] ? $edge_usage($key) : 0}]
            if {$stored < $usage} {
                fail "the router holds $stored tracks of $name used at gcell $column $row, the routes take $usage"
            }
            set capacity [expr {$tracks_here - ($stored - $usage)}]
            set overflow [expr {max(0, $usage - $capacity)}]
            set raw_tracks($key) $tracks_here
            set edge_capacity($key) $capacity
            set region $region_of($column,$row)
            incr layer_capacity($region,$name) $capacity
            incr layer_usage($region,$name) $usage
            incr layer_tracks($region,$name) $overflow
            if {$overflow > 0} {
                incr layer_over_edges($region,$name)
            }
            incr layer_usage_sum($name) $usage
            incr layer_overflow_sum($name) $overflow
        }
    }
}

# Hold the layers to the router's table and markers
# The router rounds the adjusted capacity of a direction apart from that of its layers, so a
# marker's capacity may be one track off the sum of its layers.
set rounded_markers 0
foreach name $signal_layers {
    if {$layer_usage_sum($name) != [dict get $layer_demand $name]} {
        fail "the routes take $layer_usage_sum($name) tracks of $name, the router's demand is [dict get $layer_demand $name]"
    }
    if {$layer_overflow_sum($name) != [dict get $layer_overflow $name]} {
        fail "the edges of $name overflow by $layer_overflow_sum($name) tracks, the router counts [dict get $layer_overflow $name]"
    }
}
foreach key [array names marker_figures] {
    lassign [split $key ,] direction column row
    lassign $marker_figures($key) capacity usage overflow
    set sums {0 0 0}
    foreach name $signal_layers {
        if {$layer_direction($name) ne $direction} {
            continue
        }
        set edge_key $name,$column,$row
        set layer_use [expr {[info exists edge_usage($edge_key)] ? $edge_usage($edge_key) : 0}]
        lset sums 0 [expr {[lindex $sums 0] + $edge_capacity($edge_key)}]
        lset sums 1 [expr {[lindex $sums 1] + $layer_use}]
        lset sums 2 [expr {[lindex $sums 2] + max(0, $layer_use - $edge_capacity($edge_key))}]
    }
    if {[lrange $sums 1 2] ne [list $usage $overflow] || abs([lindex $sums 0] - $capacity) > 1} {
        fail "the $direction marker at gcell $column $row reads capacity, usage and overflow $capacity $usage $overflow, its layers [join $sums { }]"
    }
    if {[lindex $sums 0] != $capacity} {
        incr rounded_markers
    }
}
puts "report_congestion: the layers match the router's demand and overflow and the usage and overflow of all [array size marker_figures] markers"
puts "report_congestion: the capacity of $rounded_markers markers is one track off the sum of their layers"

# Collect the grid's shapes on the signal layers
# The memory grid puts its straps on the top signal layer, and the core grid's via stacks from
# the Metal1 rails to TopMetal1 put a pad and a fill patch on every signal layer.
foreach name $signal_layers {
    set grid_shapes($name) {}
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                foreach via_box [$shape getViaBoxes] {
                    set name [[$via_box getTechLayer] getName]
                    if {[info exists grid_shapes($name)]} {
                        lappend grid_shapes($name) [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
                    }
                }
            } else {
                set name [[$shape getTechLayer] getName]
                if {[info exists grid_shapes($name)]} {
                    lappend grid_shapes($name) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
}
set top_layer [lindex $signal_layers end]
if {[llength $grid_shapes($top_layer)] == 0} {
    fail "the supply nets have no shape on $top_layer, so the grid was not read"
}

# Merge overlapping spans and boxes
proc span_length {spans} {
    set length 0
    set end {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {$end eq "" || $x0 > $end} {
            incr length [expr {$x1 - $x0}]
            set end $x1
        } elseif {$x1 > $end} {
            incr length [expr {$x1 - $end}]
            set end $x1
        }
    }
    return $length
}

proc union_area {boxes} {
    set ys {}
    foreach box $boxes {
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    set ys [lsort -integer -unique $ys]
    set area 0
    for {set i 0} {$i < [llength $ys] - 1} {incr i} {
        set band_y0 [lindex $ys $i]
        set band_y1 [lindex $ys $i+1]
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$y0 <= $band_y0 && $y1 >= $band_y1} {
                lappend spans [list $x0 $x1]
            }
        }
        incr area [expr {[span_length $spans] * ($band_y1 - $band_y0)}]
    }
    return $area
}

# Split the overflow of every layer against the grid and the pass-through
# A track counts as cut in a gcell where a wire on it would touch a grid shape, within half a
# wire width and the spacing. The capacity without the grid is the one that most edges with the
# same count of tracks have where both gcells are clear of the grid and of the memories, which
# is what the layer adjustment alone leaves. Clear edges with less count as held by other
# obstructions (the memories, the pins). The overflow is then worked out again without the
# grid, without the pass-through's wires and without both. The differences are the overflow
# that each one causes, and the two may overlap.
set split_figures {edges overflow usage passthrough capacity free held no_grid no_passthrough neither}
foreach name $signal_layers {
    set horizontal [expr {$layer_direction($name) eq "horizontal"}]
    set track_grid [$block findTrackGrid $layer_of($name)]
    if {$track_grid eq "NULL"} {
        fail "$name has no tracks"
    }
    set track_lines [lsort -integer [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]]
    set along_lines [expr {$horizontal ? $grid_x : $grid_y}]
    set across_lines [expr {$horizontal ? $grid_y : $grid_x}]
    set along_count [expr {$horizontal ? $columns : $rows}]
    set across_count [expr {$horizontal ? $rows : $columns}]
    set reach [expr {[$layer_of($name) getWidth] / 2 + [$layer_of($name) getSpacing]}]
    array unset shape_cells
    array unset cut
    array unset shape_boxes

    # Place the shapes on the gcells and tracks
    foreach shape $grid_shapes($name) {
        lassign $shape x0 y0 x1 y1
        lassign [expr {$horizontal ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}] along0 along1 across0 across1
        set first_along [expr {max(0, [lsearch -bisect -integer $along_lines $along0])}]
        set last_along [expr {min($along_count - 1, [lsearch -bisect -integer $along_lines [expr {$along1 - 1}]])}]
        set first_across [expr {max(0, [lsearch -bisect -integer $across_lines [expr {$across0 - $reach}]])}]
        set last_across [expr {min($across_count - 1, [lsearch -bisect -integer $across_lines [expr {$across1 + $reach - 1}]])}]
        set first_track [expr {[lsearch -bisect -integer $track_lines [expr {$across0 - $reach}]] + 1}]
        for {set along $first_along} {$along <= $last_along} {incr along} {
            for {set across $first_across} {$across <= $last_across} {incr across} {
                set cell [expr {$horizontal ? "$along,$across" : "$across,$along"}]
                set shape_cells($cell) 1
                set cell_across0 [expr {max($across0, [lindex $across_lines $across])}]
                set cell_across1 [expr {min($across1, [lindex $across_lines $across+1])}]
                if {$cell_across0 < $cell_across1} {
                    lappend shape_boxes($cell) [list [expr {max($along0, [lindex $along_lines $along])}] $cell_across0 \
                        [expr {min($along1, [lindex $along_lines $along+1])}] $cell_across1]
                }
            }
            for {set track $first_track} {$track < [llength $track_lines] && [lindex $track_lines $track] < $across1 + $reach} {incr track} {
                set cut($along,$track) 1
            }
        }
    }

    # Sum the shapes of every region
    foreach region $region_names {
        set cut_tracks($region,$name) 0
        set gcell_tracks($region,$name) 0
        set strap_area($region,$name) 0.0
    }
    foreach key [array names cut] {
        lassign [split $key ,] along track
        set across [lsearch -bisect -integer $across_lines [lindex $track_lines $track]]
        if {$across < 0 || $across >= $across_count} {
            continue
        }
        incr cut_tracks([expr {$horizontal ? $region_of($along,$across) : $region_of($across,$along)}],$name)
    }
    foreach key [array names shape_boxes] {
        set region $region_of($key)
        set strap_area($region,$name) [expr {$strap_area($region,$name) + [um [um [union_area $shape_boxes($key)]]]}]
    }
    for {set across 0} {$across < $across_count} {incr across} {
        set cell_tracks [expr {[lsearch -bisect -integer $track_lines [expr {[lindex $across_lines $across+1] - 1}]] \
            - [lsearch -bisect -integer $track_lines [expr {[lindex $across_lines $across] - 1}]]}]
        for {set along 0} {$along < $along_count} {incr along} {
            incr gcell_tracks([expr {$horizontal ? $region_of($along,$across) : $region_of($across,$along)}],$name) $cell_tracks
        }
    }

    # Find the capacity without the grid
    array unset clear_counts
    foreach key [array names edge_capacity $name,*] {
        lassign [split $key ,] - column row
        set neighbour [expr {$horizontal ? "[expr {$column + 1}],$row" : "$column,[expr {$row + 1}]"}]
        if {$region_of($column,$row) ne "memories" && ![info exists shape_cells($column,$row)]
            && ![info exists shape_cells($neighbour)]} {
            dict incr clear_counts($raw_tracks($key)) $edge_capacity($key)
        }
    }
    array unset free_capacity
    foreach tracks_here [array names clear_counts] {
        set ranked [lsort -stride 2 -index 0 -integer -decreasing $clear_counts($tracks_here)]
        set free_capacity($tracks_here) [lindex [lsort -stride 2 -index 1 -integer -decreasing $ranked] 0]
    }

    # Work the overflow out again
    foreach region $region_names {
        foreach figure $split_figures {
            set split($region,$name,$figure) 0
        }
    }
    foreach key [array names edge_capacity $name,*] {
        lassign [split $key ,] - column row
        set neighbour [expr {$horizontal ? "[expr {$column + 1}],$row" : "$column,[expr {$row + 1}]"}]
        set usage [expr {[info exists edge_usage($key)] ? $edge_usage($key) : 0}]
        set own [expr {[info exists edge_passthrough($key)] ? $edge_passthrough($key) : 0}]
        set capacity $edge_capacity($key)
        set region $region_of($column,$row)
        if {[info exists free_capacity($raw_tracks($key))]} {
            set best $free_capacity($raw_tracks($key))
        } else {
            set best $capacity
            incr unmatched($name,$region)
        }
        if {[info exists shape_cells($column,$row)] || [info exists shape_cells($neighbour)]} {
            set free [expr {max($capacity, $best)}]
        } else {
            set free $capacity
            incr split($region,$name,held) [expr {max(0, $best - $capacity)}]
        }
        incr split($region,$name,edges)
        incr split($region,$name,usage) $usage
        incr split($region,$name,passthrough) $own
        incr split($region,$name,capacity) $capacity
        incr split($region,$name,free) $free
        incr split($region,$name,overflow) [expr {max(0, $usage - $capacity)}]
        incr split($region,$name,no_grid) [expr {max(0, $usage - $free)}]
        incr split($region,$name,no_passthrough) [expr {max(0, $usage - $own - $capacity)}]
        incr split($region,$name,neither) [expr {max(0, $usage - $own - $free)}]
    }
}

# Print the layers of every region
set unmatched_text {}
foreach key [lsort [array names unmatched]] {
    lassign [split $key ,] name region
    lappend unmatched_text "$unmatched($key) $name edges in $region"
}
set layer_lines {}
lappend layer_lines "Overflow by layer"
lappend layer_lines ""
lappend layer_lines "Each layer's edges are counted alone here, so an edge overflows when its own usage exceeds its"
lappend layer_lines "own capacity. Usage is the tracks of the router's routes, non-default rules included, and"
lappend layer_lines "capacity the tracks that the router leaves after its layer adjustments and the obstructions."
lappend layer_lines "The layers add up to the router's demand and overflow, and to every marker."
lappend layer_lines ""
set header [format "%-15s" ""]
set labels [format "%-15s" region]
foreach name $signal_layers {
    append header [format " %-34s" $name]
    append labels [format " %6s %5s %8s %7s %4s" over edges usage cap use%]
}
lappend layer_lines $header $labels
foreach region [concat $region_names total] {
    set line [format "%-15s" $region]
    foreach name $signal_layers {
        set figures {0 0 0 0}
        foreach part [expr {$region eq "total" ? $region_names : [list $region]}] {
            set figures [lmap sum $figures value [list $layer_tracks($part,$name) $layer_over_edges($part,$name) \
                $layer_usage($part,$name) $layer_capacity($part,$name)] {expr {$sum + $value}}]
        }
        lassign $figures overflow over_edges usage capacity
        append line [format " %6d %5d %8d %7d %3.0f%%" $overflow $over_edges $usage $capacity \
            [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]]
    }
    lappend layer_lines $line
}
set resource_text {}
foreach name $signal_layers {
    set capacity 0
    foreach region $region_names {
        incr capacity $layer_capacity($region,$name)
    }
    lappend resource_text "$name $capacity of [dict get $layer_resource $name]"
}
lappend layer_lines ""
lappend layer_lines "Capacity against the router's resource column: [join $resource_text {, }]."
lappend layer_lines ""

lappend layer_lines "Overflow against the grid and the pass-through"
lappend layer_lines ""
lappend layer_lines "The grid's shapes are the supply nets' wires and via pads on the layer, and cut gives the share of"
lappend layer_lines "the region's gcell tracks that they touch. Free is the capacity without the grid, and held the"
lappend layer_lines "capacity that other obstructions take on edges clear of the grid. The last three columns give"
lappend layer_lines "the overflow left without the grid, without the pass-through's wires on the layer, and without"
lappend layer_lines "both. An edge whose count of tracks no clear edge shares keeps its capacity without the grid."
if {[llength $unmatched_text] > 0} {
    lappend layer_lines "Such edges: [join $unmatched_text {, }]."
}
lappend layer_lines ""
lappend layer_lines [format "%-15s %-7s %6s %9s %6s %8s %7s %7s %8s %7s %6s %8s %8s %8s" region layer edges "area um2" \
    "cut" overflow usage "p-thru" capacity free held "no grid" "no p-th" neither]
foreach region $region_names {
    foreach name $signal_layers {
        set cut_share [expr {$gcell_tracks($region,$name) > 0 ? 100.0 * $cut_tracks($region,$name) / $gcell_tracks($region,$name) : 0.0}]
        lappend layer_lines [format "%-15s %-7s %6d %9.0f %5.1f%% %8d %7d %7d %8d %7d %6d %8d %8d %8d" $region $name \
            $split($region,$name,edges) $strap_area($region,$name) $cut_share $split($region,$name,overflow) \
            $split($region,$name,usage) $split($region,$name,passthrough) $split($region,$name,capacity) \
            $split($region,$name,free) $split($region,$name,held) $split($region,$name,no_grid) \
            $split($region,$name,no_passthrough) $split($region,$name,neither)]
    }
}
foreach line $layer_lines {
    puts "report_congestion: $line"
}
foreach region {corridor register_column north_band} {
    if {$region ni $region_names} {
        continue
    }
    foreach name $signal_layers {
        set grid_part [expr {$split($region,$name,overflow) - $split($region,$name,no_grid)}]
        set own_part [expr {$split($region,$name,overflow) - $split($region,$name,no_passthrough)}]
        puts [format "report_congestion: %s %s: %d overflow tracks, %d of them caused by the grid (%d of %d tracks of capacity, %.1f%% of the gcell tracks cut), %d by the pass-through's own wires (%d of %d tracks used), %d left without both" \
            $region $name $split($region,$name,overflow) $grid_part \
            [expr {$split($region,$name,free) - $split($region,$name,capacity)}] $split($region,$name,free) \
            [expr {$gcell_tracks($region,$name) > 0 ? 100.0 * $cut_tracks($region,$name) / $gcell_tracks($region,$name) : 0.0}] \
            $own_part $split($region,$name,passthrough) $split($region,$name,usage) $split($region,$name,neither)]
    }
}

# Print the table
set lines {}
lappend lines "Global-route overflow of $stage_input by floorplan region"
lappend lines ""
lappend lines "An edge is one gcell in one direction, all layers of that direction together. Usage is of"
lappend lines "the adjusted capacity of the edge. Tracks add up the overflow of each layer, and the horizontal"
lappend lines "column gives those on horizontal layers."
lappend lines ""
lappend lines [format "%-15s %7s %9s %6s %7s %11s %10s %8s  %s" region gcells "area mm2" edges tracks "horizontal" \
    "tracks/mm2" "usage %" "highest at (um)"]
set total_edges 0
set total_tracks 0
set total_gcells 0
set total_area 0.0
foreach region $region_names {
    incr total_edges $edges($region)
    incr total_tracks $tracks($region)
    incr total_gcells $gcells($region)
    set total_area [expr {$total_area + $area($region)}]
    if {$highest($region) < 0} {
        set usage -
    } elseif {$highest($region) >= 1e9} {
        set usage "no cap"
    } else {
        set usage [format %.0f $highest($region)]
    }
    lappend lines [format "%-15s %7d %9.3f %6d %7d %11d %10.0f %8s  %s" $region $gcells($region) $area($region) \
        $edges($region) $tracks($region) $horizontal_tracks($region) [expr {$tracks($region) / $area($region)}] \
        $usage $worst($region)]
}
lappend lines [format "%-15s %7d %9.3f %6d %7d %11d %10.0f" total $total_gcells $total_area $total_edges $total_tracks \
    $tracks(horizontal) [expr {$total_tracks / $total_area}]]
lappend lines ""
lappend lines [format "The router counts %d overflow tracks, %d horizontal and %d vertical, and the edges add up to %d and %d." \
    $table_total $router_tracks(horizontal) $router_tracks(vertical) $tracks(horizontal) $tracks(vertical)]
foreach line $lines {
    puts "report_congestion: $line"
}

# Write the table and the gcells for the picture
set file [open $report_file w]
puts $file [join $lines \n]
puts $file ""
puts $file [join $layer_lines \n]
close $file
set file [open $gcell_file w]
puts $file [join {kind name x0 y0 x1 y1 horizontal vertical} \t]
puts $file [join [list die - [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] - -] \t]
puts $file [join [list core - [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1] - -] \t]
foreach role {tx0 fb0 tx1 fb1} {
    lassign $box($role) x0 y0 x1 y1
    puts $file [join [list memory [string toupper $role] [um $x0] [um $y0] [um $x1] [um $y1] - -] \t]
}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set horizontal [expr {[info exists seen(horizontal,$column,$row)] ? $seen(horizontal,$column,$row) : 0}]
        set vertical [expr {[info exists seen(vertical,$column,$row)] ? $seen(vertical,$column,$row) : 0}]
        puts $file [join [list gcell $region_of($column,$row) \
            [um [lindex $grid_x $column]] [um [lindex $grid_y $row]] \
            [um [lindex $grid_x $column+1]] [um [lindex $grid_y $row+1]] $horizontal $vertical] \t]
    }
}
close $file
puts "report_congestion: wrote $report_file and $gcell_file"

# Hold the regions to the router's totals
if {$total_gcells != $columns * $rows} {
    fail "the regions hold $total_gcells gcells of [expr {$columns * $rows}]"
}
if {$total_tracks != $table_total} {
    fail "the regions hold $total_tracks overflow tracks, the router counts $table_total"
}
foreach direction {horizontal vertical} {
    if {$tracks($direction) != $router_tracks($direction)} {
        fail "the $direction edges hold $tracks($direction) overflow tracks, the router's $direction layers $router_tracks($direction)"
    }
}
puts "report_congestion: the regions hold all $total_tracks overflow tracks on $total_edges edges"
