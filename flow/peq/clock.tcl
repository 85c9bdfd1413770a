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
# Clusters of 8 keep every clock net within the kit's fanout limit. The buffer distance is
# left to the tree builder, because a fixed 150 um put a repeater every 150 um on each branch
# and padded every other branch to match, which made the tree 22 to 25 levels deep.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8
report_cts -out_file $build/reports/4_1_cts.rpt

# Report where the clk tree branches first
set net [[$block findBTerm clk] getNet]
while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
        break
    }
    set inst [[lindex $loads 0] getInst]
    set net [[$inst findITerm X] getNet]
}
lassign [$inst getLocation] x y
set die [$block getDieArea]
puts [format "Clock: clk tree branches first at %s (%.0f, %.0f) um, die centre (%.0f, %.0f) um" \
    [$inst getName] [expr {$x / double($units)}] [expr {$y / double($units)}] \
    [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]]

# Move the root to the mouth of the middle passage
# The builder roots the tree inside the memory channel, so the branches to the filter band
# detour round the lower memory row and arrive 0.1 ns late once routed. From the mouth of the
# passage between the lower memories every first branch runs straight.
set lower_row {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
        lappend lower_row [list [[$macro getBBox] yMin] [[$macro getBBox] xMin] [[$macro getBBox] xMax] [[$macro getBBox] yMax]]
    }
}
set lower_row [lrange [lsort -integer -index 1 [lrange [lsort -integer -index 0 $lower_row] 0 1]] 0 1]
set root_x [expr {([lindex $lower_row 0 2] + [lindex $lower_row 1 1]) / 2}]
set root_y [expr {[lindex $lower_row 0 3] + round(10.0 * $units)}]
$inst setLocation $root_x $root_y
detailed_placement
lassign [$inst getLocation] x y
puts [format "Clock: clk root moved to (%.0f, %.0f) um" [expr {$x / double($units)}] [expr {$y / double($units)}]]

# Keep each first branch on its own side of the lower row
# The builder can hang a load below the lower memory row on a first branch that starts in the
# channel above it. That wire then runs round the end of the row and slows every other load of
# the branch, so such a load moves to the nearest first branch on its own side.
set row_bottom [lindex $lower_row 0 0]
set gainers {}
set firsts {}
foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set first [$iterm getInst]
    if {[$iterm isInputSignal] && [$first findITerm X] ne "NULL"} {
        lappend firsts $first
    }
}
foreach first $firsts {
    set first_y [lindex [$first getLocation] 1]
    foreach iterm [[[$first findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {($load_y < $row_bottom) == ($first_y < $row_bottom)} {
            continue
        }
        set nearest ""
        foreach other $firsts {
            lassign [$other getLocation] other_x other_y
            set distance [expr {abs($other_x - $load_x) + abs($other_y - $load_y)}]
            if {($other_y < $row_bottom) == ($load_y < $row_bottom) && ($nearest eq "" || $distance < $best)} {
                set nearest $other
                set best $distance
            }
        }
        if {$nearest ne ""} {
            $iterm disconnect
            $iterm connect [[$nearest findITerm X] getNet]
            puts "Clock: [[$iterm getInst] getName] moved from [$first getName] to [$nearest getName]"
            lappend gainers $nearest
        }
    }
}

# Give a first branch that gained loads the strongest clock buffer
# The builder sized it for the loads it had, and a branch with more loads would else run late.
foreach first [lsort -unique $gainers] {
    if {[[$first getMaster] getName] ne "sg13g2_buf_16"} {
        puts "Clock: [$first getName] sized up from [[$first getMaster] getName] to sg13g2_buf_16"
        $first swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    }
}

# Give the far side of a leaf across the lower row a buffer of its own
# A leaf below the row can still clock registers of a read strip above it, whose wire then
# runs round the end of the row and breaks the clock slew limit. Those registers get a buffer
# beside them on the leaf, so that the long wire drives one input.
set row_bottom [tcl::mathfunc::min [lindex $lower_row 0 0] [lindex $lower_row 1 0]]
set row_top [tcl::mathfunc::max [lindex $lower_row 0 3] [lindex $lower_row 1 3]]
set row_west [tcl::mathfunc::min [lindex $lower_row 0 1] [lindex $lower_row 1 1]]
set row_east [tcl::mathfunc::max [lindex $lower_row 0 2] [lindex $lower_row 1 2]]
proc row_side {inst} {
    global row_bottom row_top row_west row_east
    lassign [$inst getLocation] x y
    if {$x < $row_west || $x > $row_east} {
        return beside
    }
    expr {$y < $row_bottom ? "south" : ($y > $row_top ? "north" : "inside")}
}
set far_leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    set side [row_side [$driver getInst]]
    set far {}
    if {$side ni {south north}} {
        continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {![[$load getMaster] isSequential] || [$load findITerm GCLK] ne "NULL"} {
            set leaf 0
        } elseif {[row_side $load] in {south north} && [row_side $load] ne $side} {
            lappend far $iterm
        }
    }
    if {$leaf && [llength $far]} {
        lappend far_leaves [list [[$driver getInst] getName] $far]
    }
}
foreach entry $far_leaves {
    lassign $entry leaf far
    set x 0.0
    set y 0.0
    set pins {}
    foreach iterm $far {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x / double($units) / [llength $far]}]
        set y [expr {$y + $load_y / double($units) / [llength $far]}]
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -location [list $x $y] \
        -buffer_name clkbuf_row_$leaf -net_name clknet_row_$leaf
    puts [format "Clock: %d loads of %s across the lower memory row get a buffer at (%.0f, %.0f) um" [llength $far] $leaf $x $y]
}
detailed_placement

# Hang the memories on a branch of their own
# The branch starts at the clk port, runs to the middle of the channel between the memory rows
# and ends in one buffer beside each memory clock pin.
set clock_net [[$block findBTerm clk] getNet]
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
set advance [expr {$register_latency - [mean_arrival [get_pins $pin_names]]}]
puts [format "Clock: register latency %.3f ns, memory advance %.3f ns before delay cells" $register_latency $advance]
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
