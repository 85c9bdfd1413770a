# Pass-through corridor tracks before placement

proc fail {message} {
    puts "report_corridor: FAIL $message"
    exit 1
}

# Take the stage
set stage_input 2_2_power.odb
if {[info exists ::env(REPORT_STAGE)] && $::env(REPORT_STAGE) ne ""} {
    set stage_input $::env(REPORT_STAGE)
}
set database [expr {[info exists ::env(PEQ_BUILD)] ? $::env(PEQ_BUILD) : "build/flow"}]/$stage_input
if {![file exists $database]} {
    fail "no database $database"
}
puts "report_corridor: reading $database"
if {[catch {source flow/lib/open.tcl} message]} {
    fail "cannot open $stage_input: $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

proc um {value} {
    global units
    expr {$value / double($units)}
}

# Find the corridor from the pass-through fences
# The corridor spans the fences of the two pass-through stages and runs the core's height.
set spans {}
foreach name {passthrough_in passthrough_out} {
    set region [$block findRegion $name]
    if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
        fail "no fence $name with one box, so the corridor can't be found"
    }
    set fence_box [lindex [$region getBoundaries] 0]
    lappend spans [list [$fence_box xMin] [$fence_box xMax]]
}
lassign [lindex $spans 0] corridor_x0 corridor_x1
foreach span $spans {
    set corridor_x0 [expr {max($corridor_x0, [lindex $span 0])}]
    set corridor_x1 [expr {min($corridor_x1, [lindex $span 1])}]
}
set core [$block getCoreArea]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
if {$corridor_x0 >= $corridor_x1} {
    fail "the pass-through fences share no x range"
}
puts [format "report_corridor: corridor from x %.2f to %.2f um, %.2f um wide, over the core's height of %.2f um" \
    [um $corridor_x0] [um $corridor_x1] [um [expr {$corridor_x1 - $corridor_x0}]] [um [expr {$core_y1 - $core_y0}]]]

# Check that no memory stands in the corridor
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMax] > $corridor_x0 && [$box xMin] < $corridor_x1} {
            fail "[$inst getName] stands in the corridor"
        }
    }
}

# Collect the supply shapes on each signal layer within the corridor
# The core grid's via stacks put a pad on every signal layer at each rail below a TopMetal1
# strap, so a track under a strap is cut at every row.
set signal_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [regexp {^Metal[2-5]$} [$layer getName]]} {
        lappend signal_layers [$layer getName]
        set supply([$layer getName]) {}
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set boxes {}
            if {[$shape isVia]} {
                foreach via_box [$shape getViaBoxes] {
                    lappend boxes [list [[$via_box getTechLayer] getName] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
                }
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            foreach entry $boxes {
                lassign $entry name x0 y0 x1 y1
                if {[info exists supply($name)] && $x1 > $corridor_x0 && $x0 < $corridor_x1 && $y1 > $core_y0 && $y0 < $core_y1} {
                    lappend supply($name) [list $x0 $y0 $x1 $y1]
                }
            }
        }
    }
}

# Count the pass-through nets, each of which runs the corridor's height
set pass_nets {}
foreach bterm [$block getBTerms] {
    if {[string match rp_in_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend pass_nets [$bterm getName]
    }
}
set demand_vertical [llength $pass_nets]
if {$demand_vertical != 97} {
    fail "$demand_vertical return-path inputs, not 97"
}

# Cut the core's height at the memory rows
# The horizontal tracks are also counted for each part that the corridor passes: the band south
# of the memories, each memory row, the channel between the rows and any band above them.
set row_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend row_edges [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
}
set row_edges [lsort -unique $row_edges]
if {[llength $row_edges] != 2} {
    fail "the memories stand in [llength $row_edges] rows, not two"
}
lassign [lindex $row_edges 0] lower_y0 lower_y1
lassign [lindex $row_edges 1] upper_y0 upper_y1
set sections [list "south band" $core_y0 $lower_y0 "lower memory row" $lower_y0 $lower_y1 channel $lower_y1 $upper_y0 \
    "upper memory row" $upper_y0 $upper_y1 "north band" $upper_y1 $core_y1]
set section_capacity {}

# Count the tracks of each layer
# A vertical track runs the corridor's height and is lost where a supply shape cuts it. A
# horizontal layer's figure is the tracks that cross the corridor from west to east, lost where
# a supply shape covers the corridor's width. The global router keeps its layer share free for
# pin access, so the capacity is what is left of the free tracks.
set capacity(vertical) 0.0
set capacity(horizontal) 0.0
foreach name $signal_layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "$name has no tracks"
    }
    set direction [string tolower [$layer getDirection]]
    if {$direction eq "vertical"} {
        set tracks [lmap x [$grid getGridX] { expr {$x > $corridor_x0 && $x < $corridor_x1 ? $x : [continue]} }]
    } else {
        set tracks [lmap y [$grid getGridY] { expr {$y > $core_y0 && $y < $core_y1 ? $y : [continue]} }]
    }
    set half_width [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set cut 0
    foreach track $tracks {
        foreach box $supply($name) {
            lassign $box x0 y0 x1 y1
            if {$direction eq "vertical" && $track + $half_width > $x0 && $track - $half_width < $x1} {
                incr cut
                break
            }
            if {$direction eq "horizontal" && $track + $half_width > $y0 && $track - $half_width < $y1 \
                && $x0 <= $corridor_x0 && $x1 >= $corridor_x1} {
                incr cut
                break
            }
        }
    }
    set share [expr {[dict exists $routing_adjustment $name] ? [dict get $routing_adjustment $name] : 0.0}]
    set free [expr {[llength $tracks] - $cut}]
    set usable [expr {$free * (1.0 - $share)}]
    set capacity($direction) [expr {$capacity($direction) + $usable}]
    puts [format "report_corridor: %s %s: %d tracks, %d cut by the grid, %d free, %.0f%% kept for pin access, capacity %.0f" \
        $name $direction [llength $tracks] $cut $free [expr {100.0 * $share}] $usable]
    if {$direction eq "horizontal"} {
        foreach {section y0 y1} $sections {
            set count [llength [lmap y $tracks { expr {$y >= $y0 && $y < $y1 ? $y : [continue]} }]]
            dict set section_capacity $section [expr {[dict exists $section_capacity $section] ? [dict get $section_capacity $section] : 0.0} + $count * (1.0 - $share)]
        }
    }
}
foreach {section y0 y1} $sections {
    if {$y1 > $y0} {
        puts [format "report_corridor: west to east in the %s, capacity %.0f tracks" $section [dict get $section_capacity $section]]
    }
}

# Count the nets that must cross the corridor from west to east
# Before placement only the pins and the fenced cells stand, so this is the least demand: nets
# with a pin or a fenced cell on each side of the corridor.
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set west 0
    set east 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$x < $corridor_x0} {
                set west 1
            } elseif {$x > $corridor_x1} {
                set east 1
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set group [$inst getGroup]
        if {$group eq "NULL" && ![[$inst getMaster] isBlock]} {
            continue
        }
        if {$group ne "NULL"} {
            set boxes [[$group getRegion] getBoundaries]
            set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
            set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
        } else {
            set box [$inst getBBox]
            set x0 [$box xMin]
            set x1 [$box xMax]
        }
        if {$x1 <= $corridor_x0} {
            set west 1
        } elseif {$x0 >= $corridor_x1} {
            set east 1
        }
    }
    if {$west && $east} {
        incr crossing
    }
}

puts [format "report_corridor: north to south, capacity %.0f tracks on the vertical layers against %d pass-through nets (%.0f%%)" \
    $capacity(vertical) $demand_vertical [expr {100.0 * $demand_vertical / $capacity(vertical)}]]
puts [format "report_corridor: west to east, capacity %.0f tracks on the horizontal layers, %d nets known to cross by a pin or fenced cell on each side" \
    $capacity(horizontal) $crossing]
