# Port cell faults on a copy of the final layout

set stage_input 6_final.odb
source flow/lib/open.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set move 200
foreach name {PORT_MOVED_INPUT PORT_LOADED_INPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port_cell_moved: $name must name an input"
    }
}
set output $build/bad/port_cell_moved.odb
if {[info exists ::env(PORT_FAULT_ODB)] && $::env(PORT_FAULT_ODB) ne ""} {
    set output $::env(PORT_FAULT_ODB)
}

# Find the one cell that an input drives
proc pin_cell {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        error "port_cell_moved: $port is no connected input"
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        error "port_cell_moved: $port drives [llength $iterms] cells, not one"
    }
    [lindex $iterms 0] getInst
}

# Move the cell of one input into the core, away from the edge of its pin
set port $::env(PORT_MOVED_INPUT)
set inst [pin_cell $port]
set die [$block getDieArea]
set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set edges [lsort -integer -index 1 [list \
    [list west [expr {$pin_x - [$die xMin]}]] [list east [expr {[$die xMax] - $pin_x}]] \
    [list south [expr {$pin_y - [$die yMin]}]] [list north [expr {[$die yMax] - $pin_y}]]]]
set step [expr {$move * $units}]
set shift [dict get {west {1 0} east {-1 0} south {0 1} north {0 -1}} [lindex $edges 0 0]]
lassign [$inst getLocation] x y
set new_x [expr {$x + [lindex $shift 0] * $step}]
set new_y [expr {$y + [lindex $shift 1] * $step}]
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
$inst setLocation $new_x $new_y
puts [format "port_cell_moved: %s of %s (%s edge) moved %d um into the core, from (%.2f, %.2f) to (%.2f, %.2f)" \
    [$inst getName] $port [lindex $edges 0 0] $move [expr {$x / double($units)}] [expr {$y / double($units)}] \
    [expr {$new_x / double($units)}] [expr {$new_y / double($units)}]]

# Give another input a second load, a copy of its pin cell beside it
# The copy has the right master and stands at the pin, so that the count is the only fault.
set port $::env(PORT_LOADED_INPUT)
set inst [pin_cell $port]
set net [[$block findBTerm $port] getNet]
set load [odb::dbInst_create $block [$inst getMaster] port_cell_moved_load]
lassign [$inst getLocation] x y
$load setOrient [$inst getOrient]
$load setLocation $x $y
$load setPlacementStatus PLACED
$net setDoNotTouch 0
foreach iterm [$load getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm connect $net
    }
}
puts "port_cell_moved: [$load getName] ([[$load getMaster] getName]) added as a second load of $port beside [$inst getName]"

file mkdir [file dirname $output]
write_db $output
puts "port_cell_moved: wrote $output"
