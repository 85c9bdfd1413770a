# Hanoi-PEQ placement

set stage_input 3_1_scan.odb
source flow/lib/open.tcl

# Buffer the ports
# buffer_ports leaves out the test ports under case analysis and some scan inputs, so every
# input that is not yet behind a buffer of its own gets one by name.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $port in {clk pclk} || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {$port_loading eq "cells_at_pins" && [llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set name [regsub -all {[][]} $port _]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name ${name}_input -net_name ${name}_buffered
    puts "Place: input $port buffered by name"
}

# Put the port cells at the pins
# Under the port loading rule the port buffers stand at their pins before the other cells are
# placed, and the clock ports get theirs in the clock stage.
if {$port_loading eq "cells_at_pins"} {
    source flow/lib/ports.tcl
    if {$port_column > 0} {
        port_open_column $port_column
    }
    set port_report [place_port_cells $port_input_cell $port_output_cell $port_clock_cell $port_reach {clk pclk}]
    if {$port_column > 0} {
        port_close_column
    }
    set listing [open $build/reports/port_cells.tsv w]
    puts $listing "port\tcell\tmaster\tdistance_um"
    foreach entry $port_report {
        puts $listing [join [lreplace $entry 3 3 [format %.2f [lindex $entry 3]]] \t]
    }
    close $listing
}

# Place for timing
# The placer leaves the netlist alone, so that the large nets come out whole and can be parted
# at the memory row below before repair buffers them.
global_placement -timing_driven -density $placement_density -keep_resize_below_overflow 0

# Drop the fences that only steer global placement
foreach name {channel registers bridge filter} {
    set region [[ord::get_db_block] findRegion $name]
    if {$region eq "NULL"} {
        continue
    }
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Insert the spare groups
# The groups go where the registers stand after global placement, so that every register has
# a group within reach.
source flow/lib/scan.tcl
source flow/lib/spares.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set points {}
foreach inst [scan_flops] {
    set box [$inst getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
set centres [spare_centres $points $spare_aim $spare_pitches]
puts [format "Place: %d spare groups keep every register within %.1f um at global placement" \
    [expr {[llength $centres] / 2}] [spare_reach $points $centres]]

# Keep the groups off the memories and their halos
set core [$block getCoreArea]
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {$spare_clearance * $units}]
        lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set placed {}
foreach {x y} $centres {
    set x [expr {min(max($x * $units, [$core xMin] + $spare_clearance * $units), [$core xMax] - $spare_clearance * $units)}]
    set y [expr {min(max($y * $units, [$core yMin] + $spare_clearance * $units), [$core yMax] - $spare_clearance * $units)}]
    foreach box $keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] - x y
        }
    }
    lappend placed [expr {$x / $units}] [expr {$y / $units}]
}

# Count the registers that each group serves
set served {}
foreach {index distance} [spare_nearest $points $placed] {
    dict incr served $index
}

# Make each group
set manifest [open $build/reports/spares_inserted.tsv w]
puts $manifest "group\tname\tmaster\tx_um\ty_um\tregisters"
set group 0
foreach {x y} $placed {
    set registers [expr {[dict exists $served $group] ? [dict get $served $group] : 0}]
    set flop_count [expr {$registers >= $spare_second_flop ? 2 : 1}]
    insert_spare_group $group $x $y $flop_count $spare_flop $spare_logic $spare_tie_loads
    set members [lmap inst [$block getInsts] {
        expr {[string match [format "spare_%02d_*" $group] [$inst getName]] ? $inst : [continue]}
    }]
    foreach inst $members {
        puts $manifest [format "%d\t%s\t%s\t%.2f\t%.2f\t%d" $group [$inst getName] [[$inst getMaster] getName] $x $y $registers]
    }

    # Let a group that stands in a fence stay there
    # A fence is closed to other cells, so a group outside its group would be legalized out of it.
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x * $units >= [$box xMin] && $x * $units < [$box xMax] && $y * $units >= [$box yMin] && $y * $units < [$box yMax]} {
                foreach inst $members {
                    [lindex [$region getGroups] 0] addInst $inst
                }
                puts "Place: spare group $group joins the fence [$region getName]"
            }
        }
    }
    incr group
}
close $manifest
puts "Place: $group spare groups inserted, listed in $build/reports/spares_inserted.tsv"

# Part the large trees at the lower memory row
# Placement buffers a large net without regard to the memories, and its branches then cross
# the lower row many times over. A tree with loads on both sides of the row is rebuilt with
# one branch a side, so that it passes the row once. Clock nets keep their loads for the tree
# builder.
source flow/lib/sides.tcl
proc tree_loads {net} {
    set loads 0
    set sides {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
            return {}
        }
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            set below [tree_loads [[$inst findITerm X] getNet]]
            if {$below eq {}} {
                return {}
            }
            incr loads [lindex $below 0]
            foreach side [lindex $below 1] {
                dict incr sides $side
            }
        } else {
            incr loads
            dict incr sides [memory_side $inst]
        }
    }
    list $loads [dict keys $sides]
}
set roots {}
foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[[$inst findITerm A] getNet] getBTermCount] == 0} {
        continue
    }
    set found [tree_loads $net]
    if {$found ne {} && [lindex $found 0] >= 32 && [llength [lindex $found 1]] == 2} {
        lappend roots $net
    }
}
foreach net $roots {
    set counts [split_tree $net sg13g2_buf_8]
    puts [format "Place: %s parted into %d loads north and %d south of the lower memory row" \
        [$net getName] [dict get $counts north] [dict get $counts south]]
}

# Build the reset trees
# Each reset synchronizer drives its registers through its test bypass mux. Repair would
# buffer that net into chains up to 20 buffers deep, so it gets a balanced tree of its own,
# which later repair leaves alone.
source flow/lib/fanout_tree.tcl
foreach {synchronizer prefix} {u_core_reset core_reset_tree u_apb_reset apb_reset_tree} {
    set second [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] $synchronizer.second*]
    if {[llength $second] != 1} {
        error "place: no single second stage in $synchronizer"
    }
    set flop [[ord::get_db_block] findInst [lindex $second 0]]
    set bypass [lmap iterm [[[$flop findITerm Q] getNet] getITerms] {
        expr {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $bypass] != 1} {
        error "place: $synchronizer.second does not drive a single bypass mux"
    }
    build_fanout_tree [[[lindex $bypass 0] findITerm X] getNet] $prefix
}

# Repair slew, load and fanout
# The test nets are held by case analysis in functional mode, so they are named to get their trees too.
estimate_parasitics -placement
repair_design -case_ports
global_connect
write_db $build/3_2_global.odb
write_def $build/3_2_global.def

# Legalize and repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -report_file_name $build/reports/placement.rpt
global_connect
write_db $build/3_3_detail.odb
write_def $build/3_3_detail.def
