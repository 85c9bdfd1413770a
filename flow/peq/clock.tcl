# Hanoi-PEQ clock tree

set stage_input 3_3_detail.odb
set corners {slow fast}
set modes {func shift}
source flow/lib/open.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Take the memory clock pins off the clock
# The tree builder would balance the memories with the registers, and they must run early,
# so they join the clock on their own branch once the tree stands.
set memory_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm A_CLK]
        lappend memory_pins $iterm
        $iterm disconnect
    }
}

# Build the clk and pclk trees
# Clusters of 8 keep every clock net within the kit's fanout limit. A leaf spans at most 130 um,
# which is less than the lower memory row with its halos (138.78 um), so no leaf can take
# registers from both sides of the row and reach round its end. Releases 3.0 and 4.0 parted the
# sinks by side with a buffer for each side, taken out after the tree. At 6.51 ns the builder
# copied the south buffer 14 times and hung the copies on three branches, which then drove up
# to 38 loads once the copies were taken out (flow run 55). The buffer distance is left to the
# tree builder, because a fixed 150 um put a repeater every 150 um on each branch and padded
# every other branch to match, which made the tree 22 to 25 levels deep.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 130
report_cts -out_file $build/reports/4_1_cts.rpt

# Move each tree's root to its clock pin
# Under the port loading rule each clock port drives only the root of its tree, at the pin, and
# the root of clk drives the memory branch too.
if {$port_loading eq "cells_at_pins"} {
    source flow/lib/ports.tcl
    foreach port {clk pclk} {
        place_clock_root $port $port_clock_cell $port_reach
    }
    detailed_placement

    # Widen the trunk
    # The root at the pin drives the whole way to the tree's first buffers and the memory
    # branch, about 1,700 um of wire, whose resistance a wider wire lowers. The rule keeps the
    # doubled spacing that the tree builder gives its root net. On peq (flow run 69) a trunk
    # 0.4 um wide took 0.008 ns off the mean insertion at sign-off's corners but added 0.025 ns
    # of skew and 1,263 um2 of hold cells, so peq leaves the width unset.
    if {$clock_trunk_width > 0} {
        set trunk [clock_port_net clk]
        set tree_rule [$trunk getNonDefaultRule]
        set widths {}
        set spacings {}
        foreach layer {Metal2 Metal3 Metal4 Metal5} {
            set spacing [expr {2 * [[[ord::get_db_tech] findLayer $layer] getSpacing] / double($units)}]
            if {$tree_rule ne "NULL"} {
                foreach layer_rule [$tree_rule getLayerRules] {
                    if {[[$layer_rule getLayer] getName] eq $layer} {
                        set spacing [expr {[$layer_rule getSpacing] / double($units)}]
                    }
                }
            }
            lappend widths $layer $clock_trunk_width
            lappend spacings $layer $spacing
        }
        create_ndr -name clock_trunk -width $widths -spacing $spacings
        assign_ndr -ndr clock_trunk -net [$trunk getName]
        puts [format "Clock: trunk %s routes %.2f um wide on Metal2 to Metal5, spacing %s" [$trunk getName] $clock_trunk_width $spacings]
    }
}

# Tell the side of the lower memory row that a cell stands on
# Cells east or west of the row's ends, or beside it, are reached from either side.
set row_box {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock] && [$macro getOrient] eq "MX"} {
        set box [$macro getBBox]
        if {$row_box eq {}} {
            set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $row_box x0 y0 x1 y1
            set row_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
}
proc row_side {inst} {
    global row_box
    lassign $row_box x0 y0 x1 y1
    lassign [$inst getLocation] x y
    if {$x > $x1 || $x < $x0} {
        return beside
    }
    expr {$y < $y0 ? "south" : ($y > $y1 ? "north" : "beside")}
}

# Lead the branches that cross the lower row through the middle passage
# A tree buffer in the channel whose loads all lie south of the row, or the other way round,
# drives a wire round the row that the placement estimates take straight across it, so the
# tree would be balanced on a delay far too short. Such a buffer moves to the passage's mouth
# on its loads' side, where both its wires run as estimated.
set lower_macros [lsort -integer -index 0 [lmap macro [$block getInsts] {
    expr {[[$macro getMaster] isBlock] && [$macro getOrient] eq "MX" ? [list [[$macro getBBox] xMin] [[$macro getBBox] xMax]] : [continue]}
}]]
set passage_x [expr {([lindex $lower_macros 0 1] + [lindex $lower_macros 1 0]) / 2}]
lassign $row_box - row_y0 - row_y1
set mouth(south) [expr {$row_y0 - round(10.0 * $units)}]
set mouth(north) [expr {$row_y1 + round(10.0 * $units)}]
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set sides {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            dict set sides [row_side [$iterm getInst]] 1
        }
    }
    set own [row_side $inst]
    if {[dict size $sides] == 1 && [dict keys $sides] in {north south} && $own in {north south} && [dict keys $sides] ne $own} {
        set far [dict keys $sides]
        $inst setLocation [expr {$passage_x - [[$inst getMaster] getWidth] / 2}] $mouth($far)
        puts "Clock: [$inst getName] drives only loads $far of the lower memory row and moves to the passage"
    }
}
detailed_placement

# Even out the tree
# The builder leaves about 0.14 ns of skew on placement estimates (flow run 59), so the tree is
# evened out once on its own, with a skew aim well inside the budget, before the memory branch
# joins it. This took the skew to 0.095 ns.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_clock_tree -no_timing -max_skew 0.08
detailed_placement

# Report the leaves by side of the lower memory row
# A leaf must not drive registers both south and north of the row, since its wire would then
# run round the end of the row. Registers east of the row's end are reached from either side.
set leaf_counts {north 0 south 0 beside 0}
set largest_span 0.0
set crossing 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    set sides {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$load getMaster] isSequential] || [$load findITerm GCLK] ne "NULL"} {
            continue
        }
        dict set sides [row_side $load] 1
        lassign [$load getLocation] load_x load_y
        lappend xs $load_x
        lappend ys $load_y
    }
    if {[llength $xs] == 0} {
        continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    if {$span > $largest_span} {
        set largest_span $span
        set largest_leaf [$net getName]
    }
    if {[dict exists $sides south] && [dict exists $sides north]} {
        incr crossing
        puts "Clock: leaf [$net getName] drives registers both south and north of the lower memory row"
    } elseif {[dict exists $sides south]} {
        dict incr leaf_counts south
    } elseif {[dict exists $sides north]} {
        dict incr leaf_counts north
    } else {
        dict incr leaf_counts beside
    }
}
puts [format "Clock: %d leaves north, %d south and %d east of the lower memory row, %d crossing it, largest leaf span %.1f um (%s)" \
    [dict get $leaf_counts north] [dict get $leaf_counts south] [dict get $leaf_counts beside] $crossing $largest_span $largest_leaf]
if {$crossing > 0} {
    error "Clock: $crossing leaves cross the lower memory row"
}

# Hang the memories on a branch of their own
# The branch starts at the clk port, runs to the middle of the channel between the memory rows
# and ends in one buffer beside each memory clock pin.
set clock_net [[$block findBTerm clk] getNet]
if {$port_loading eq "cells_at_pins"} {
    set clock_net [clock_port_net clk]
}
set pin_names {}
set channel_x 0.0
set channel_y 0.0
foreach iterm $memory_pins {
    $iterm connect $clock_net
    lappend pin_names [[$iterm getInst] getName]/A_CLK
    lassign [$iterm getAvgXY] found x y
    set channel_x [expr {$channel_x + $x / double($units) / [llength $memory_pins]}]
    set channel_y [expr {$channel_y + $y / double($units) / [llength $memory_pins]}]
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] / double($units) + 5.0}]
set port_y [expr {[$port_box yMin] / double($units)}]
set memory_buffers {}
lappend memory_buffers [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pin_names] \
    -location [list $channel_x $channel_y] -buffer_name memory_clock_channel -net_name memory_clock_channel]
set channel_input [get_pins [[lindex $memory_buffers 0] getName]/A]
lappend memory_buffers [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $channel_input \
    -location [list $port_x $port_y] -buffer_name memory_clock_port -net_name memory_clock_port]
foreach iterm $memory_pins {
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($units)}]
    set y [expr {$y / double($units)}]
    set y [expr {$y > $channel_y ? $y - 12.0 : $y + 12.0}]
    lappend memory_buffers [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [[$iterm getInst] getName]/A_CLK] \
        -location [list $x $y] -buffer_name memory_clock_[[$iterm getInst] getName] -net_name memory_clock_[[$iterm getInst] getName]]
}
detailed_placement

# Time the built tree
# The port budgets follow the tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Give the memories their advance
# The advance is the mean late latency of the registers at the slow corner less that of the
# memory pins. Delay cells go in ahead of the channel buffer, the longest first, and one that
# overshoots the aim by more than 50 ps is taken out again. The aim is derived in the
# specification's SRAM timing.
set advance_aim 0.55
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# Take a buffer out and join its loads to its input net
proc remove_repeater {inst} {
    set inst [[ord::get_db_block] findInst [$inst getName]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Spread the branch from the port to the channel
# The port buffer and the delay cells share the way to the channel buffer evenly, up the west
# passage and then along the channel, so that no cell of the branch drives a long wire.
proc spread_branch {chain} {
    global port_x port_y channel_x channel_y units
    set first [expr {abs($channel_y - $port_y)}]
    set length [expr {$first + abs($channel_x - $port_x)}]
    set step [expr {$length / [llength $chain]}]
    for {set k 1} {$k < [llength $chain]} {incr k} {
        set along [expr {$k * $step}]
        if {$along <= $first} {
            set x $port_x
            set y [expr {$port_y + ($channel_y > $port_y ? $along : -$along)}]
        } else {
            set x [expr {$port_x + ($channel_x > $port_x ? 1 : -1) * ($along - $first)}]
            set y $channel_y
        }
        set inst [[ord::get_db_block] findInst [[lindex $chain $k] getName]]
        $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    }
    detailed_placement
    estimate_parasitics -placement
}

set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock] && [$inst findITerm GCLK] eq "NULL"} {
        lappend register_pins $pin
    }
}
set register_latency [mean_arrival $register_pins]
set arrivals [lmap pin $register_pins { get_property $pin arrival_max_rise }]
puts [format "Clock: register latency %.3f ns mean, %.3f to %.3f ns, skew %.3f ns at the slow corner" $register_latency \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

# Report the longest way from the clk pin to a register
set longest_run 0.0
foreach pin $register_pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set run [expr {(abs($x - [$port_box xMin]) + abs($y - [$port_box yMin])) / double($units)}]
    if {$run > $longest_run} {
        set longest_run $run
        set farthest [$inst getName]
    }
}
puts [format "Clock: longest way from the clk pin to a register %.0f um, to %s" $longest_run $farthest]
set advance [expr {$register_latency - [mean_arrival [get_pins $pin_names]]}]
puts [format "Clock: memory advance %.3f ns before delay cells" $advance]
set delay_count 0
foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1} {
    while {$advance > $advance_aim + 0.05} {
        incr delay_count
        set inst [insert_buffer -buffer_cell $cell -load_pins $channel_input \
            -location [list [expr {$port_x + 10.0 * $delay_count}] $port_y] \
            -buffer_name memory_clock_delay -net_name memory_clock_delay]
        spread_branch [linsert [lreverse [concat [lrange $memory_buffers 6 end] [list $inst]]] 0 [lindex $memory_buffers 1]]
        set trial [expr {[mean_arrival $register_pins] - [mean_arrival [get_pins $pin_names]]}]
        puts [format "Clock: a %s in the memory branch gives an advance of %.3f ns" $cell $trial]
        if {$trial < $advance_aim - 0.05} {
            remove_repeater $inst
            break
        }
        set advance $trial
        lappend memory_buffers $inst
        set channel_input [get_pins [$inst getName]/A]
    }
}
spread_branch [linsert [lreverse [lrange $memory_buffers 6 end]] 0 [lindex $memory_buffers 1]]
set advance [expr {[mean_arrival $register_pins] - [mean_arrival [get_pins $pin_names]]}]

# Trim the advance by the drive of the branch buffers
# Any cell added to the branch moves the advance by 0.15 ns or more, since a delay cell spread
# along it drives a long wire and a buffer at the channel buffer's input has a large load. A
# weaker port, channel or leaf buffer takes less, and the change that brings the advance
# nearest the aim is kept.
set trims [list \
    [list [lindex $memory_buffers 1] sg13g2_buf_4] \
    [list [lindex $memory_buffers 0] sg13g2_buf_8] \
    [list [lrange $memory_buffers 2 5] sg13g2_buf_4]]
set best_advance $advance
set best_trim {}
foreach trim $trims {
    lassign $trim instances cell
    if {$advance <= $advance_aim + 0.025} {
        break
    }
    set masters {}
    foreach inst $instances {
        set inst [[ord::get_db_block] findInst [$inst getName]]
        lappend masters [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $cell]
    }
    detailed_placement
    estimate_parasitics -placement
    set trial [expr {[mean_arrival $register_pins] - [mean_arrival [get_pins $pin_names]]}]
    puts [format "Clock: %s as %s gives an advance of %.3f ns" [[lindex $instances 0] getName] $cell $trial]
    foreach inst $instances master $masters {
        [[ord::get_db_block] findInst [$inst getName]] swapMaster [[ord::get_db] findMaster $master]
    }
    if {abs($trial - $advance_aim) < abs($best_advance - $advance_aim)} {
        set best_advance $trial
        set best_trim $trim
    }
}
if {[llength $best_trim]} {
    lassign $best_trim instances cell
    foreach inst $instances {
        [[ord::get_db_block] findInst [$inst getName]] swapMaster [[ord::get_db] findMaster $cell]
    }
    puts "Clock: [[lindex $instances 0] getName] and its like trimmed to $cell"
}
detailed_placement
estimate_parasitics -placement

# Trim an advance that falls short by stronger branch buffers
# The tree's own delay moves with the placement, so the advance can also come out below the
# aim, where no delay cell helps. A stronger port or leaf buffer of the branch brings the
# memory clock earlier, and the change that brings the advance nearest the aim is kept.
set advance [expr {[mean_arrival $register_pins] - [mean_arrival [get_pins $pin_names]]}]
if {$memory_advance_trim eq "both" && $advance < $advance_aim - 0.025} {
    set best_advance $advance
    set best_trim {}
    foreach trim [list [list [lindex $memory_buffers 1] sg13g2_buf_16] [list [lrange $memory_buffers 2 5] sg13g2_buf_16] \
        [list [lrange $memory_buffers 1 5] sg13g2_buf_16]] {
        lassign $trim instances cell
        set masters {}
        foreach inst $instances {
            set inst [[ord::get_db_block] findInst [$inst getName]]
            lappend masters [[$inst getMaster] getName]
            $inst swapMaster [[ord::get_db] findMaster $cell]
        }
        detailed_placement
        estimate_parasitics -placement
        set trial [expr {[mean_arrival $register_pins] - [mean_arrival [get_pins $pin_names]]}]
        puts [format "Clock: %s and %d more as %s give an advance of %.3f ns" [[lindex $instances 0] getName] \
            [expr {[llength $instances] - 1}] $cell $trial]
        foreach inst $instances master $masters {
            [[ord::get_db_block] findInst [$inst getName]] swapMaster [[ord::get_db] findMaster $master]
        }
        if {abs($trial - $advance_aim) < abs($best_advance - $advance_aim)} {
            set best_advance $trial
            set best_trim $trim
        }
    }
    if {[llength $best_trim]} {
        lassign $best_trim instances cell
        foreach inst $instances {
            [[ord::get_db_block] findInst [$inst getName]] swapMaster [[ord::get_db] findMaster $cell]
        }
        puts "Clock: [[lindex $instances 0] getName] and [expr {[llength $instances] - 1}] more raised to $cell"
    }
    detailed_placement
    estimate_parasitics -placement
}

set advance [expr {[mean_arrival $register_pins] - [mean_arrival [get_pins $pin_names]]}]
puts [format "Clock: memory advance %.3f ns at the slow corner with [expr {[llength $memory_buffers] - 6}] delay cells, aim %.2f ns" $advance $advance_aim]
foreach inst $memory_buffers {
    set_dont_touch [get_cells [$inst getName]]
}

# Buffer the test nets
# scan_en and test_mode are constant in each mode, so they are named to get their trees.
repair_design -case_ports

# Repair setup and hold in both modes at both corners
source flow/lib/hold.tcl
repair_timing -setup
repair_timing -hold -hold_margin 0.02
puts "Clock: [pad_memory_hold 0.10] delay cells at the memory inputs"
detailed_placement
check_placement -report_file_name $build/reports/clock_placement.rpt
global_connect

# Report the tree
file delete $build/reports/4_1_cts_skew.rpt
foreach scene $scenes {
    report_clock_skew -scenes $scene >> $build/reports/4_1_cts_skew.rpt
}
puts [format "Clock: setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [worst_slack -min]]

write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def
