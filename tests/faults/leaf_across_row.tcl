# Clock leaf across the north memory row, on a copy of the final layout

set stage_input 6_final.odb
source flow/lib/open.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the row with the highest memories
set top_y -1
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
        set top_y [expr {max($top_y, [[$macro getBBox] yMin])}]
    }
}
if {$top_y < 0} {
    error "leaf_across_row: the layout has no memory"
}
set row_x0 {}
set row_x1 {}
set row_y1 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock] && [[$macro getBBox] yMin] == $top_y} {
        set box [$macro getBBox]
        lappend row_x0 [$box xMin]
        lappend row_x1 [$box xMax]
        set row_y1 [expr {max($row_y1, [$box yMax])}]
    }
}
set row_x0 [tcl::mathfunc::min {*}$row_x0]
set row_x1 [tcl::mathfunc::max {*}$row_x1]
puts [format "leaf_across_row: the north memory row spans x %.2f to %.2f um, y %.2f to %.2f um" \
    [expr {$row_x0 / double($units)}] [expr {$row_x1 / double($units)}] \
    [expr {$top_y / double($units)}] [expr {$row_y1 / double($units)}]]

# Take a leaf with two registers under the row, and move one of them above it
set moved ""
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf* [[$driver getInst] getName]]} {
        continue
    }
    set under {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$load getMaster] isSequential] || [$load findITerm GCLK] ne "NULL"} {
            continue
        }
        set box [$load getBBox]
        if {[$box xMin] > $row_x0 && [$box xMax] < $row_x1 && [$box yMax] < $top_y} {
            lappend under $load
        }
    }
    if {[llength $under] >= 2} {
        set load [lindex $under 0]
        set x [[$load getBBox] xMin]
        $load setPlacementStatus PLACED
        $load setLocation $x [expr {$row_y1 + round(12.0 * $units)}]
        set moved "[$load getName] of [$net getName]"
        break
    }
}
if {$moved eq ""} {
    error "leaf_across_row: no clk leaf has two registers under the north memory row"
}
puts "leaf_across_row: moved $moved above the north memory row"
file mkdir $build/bad
write_db $build/bad/leaf_across_row.odb
