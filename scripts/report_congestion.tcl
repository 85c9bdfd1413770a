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
# The corridor begins where the fences of the pass-through stages begin, a margin west of the
# first return-path pin.
set corridor_x0 {}
foreach name {passthrough_in passthrough_out} {
    set region [$block findRegion $name]
    if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
        fail "no fence $name with one box, so the corridor can't be found"
    }
    lappend corridor_x0 [[lindex [$region getBoundaries] 0] xMin]
}
if {[lindex $corridor_x0 0] != [lindex $corridor_x0 1]} {
    fail "the pass-through fences begin at different x, so the corridor can't be found"
}
set corridor_x0 [lindex $corridor_x0 0]

# Lay out the regions
# A gcell belongs to the first region whose boxes hold its centre, and to other when none does.
# The boxes tile the core but for a sliver above the top row, and other takes the die margins.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set third [expr {($corridor_x0 - $core_x0) / 3.0}]
set band_x1 [expr {round($core_x0 + $third)}]
set band_x2 [expr {round($core_x0 + 2.0 * $third)}]
set regions [list \
    memories [list $box(tx0) $box(fb0) $box(tx1) $box(fb1)] \
    corridor [list [list $corridor_x0 $core_y0 $core_x1 $core_y1]] \
    band_west [list [list $core_x0 $core_y0 $band_x1 $lower_y0]] \
    band_middle [list [list $band_x1 $core_y0 $band_x2 $lower_y0]] \
    band_east [list [list $band_x2 $core_y0 $corridor_x0 $lower_y0]] \
    west_passage [list [list $core_x0 $top_y0 $top_west_x0 $top_y1] [list $core_x0 $lower_y0 $lower_west_x0 $lower_y1]] \
    middle_top [list [list $top_west_x1 $top_y0 $top_east_x0 $top_y1]] \
    middle_lower [list [list $lower_west_x1 $lower_y0 $lower_east_x0 $lower_y1]] \
    channel [list [list $core_x0 $lower_y1 $sandwich_x1 $top_y0]] \
    register_column [list [list $sandwich_x1 $lower_y0 $corridor_x0 $core_y1]]]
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
