# Cells added by layout

proc fail {message} {
    puts "report_added: FAIL $message"
    error "report_added: $message"
}

# Take the stage
set stage_input 6_final.odb
if {[info exists ::env(REPORT_STAGE)] && $::env(REPORT_STAGE) ne ""} {
    set stage_input $::env(REPORT_STAGE)
}
set database [expr {[info exists ::env(PEQ_BUILD)] ? $::env(PEQ_BUILD) : "build/flow"}]/$stage_input
if {![file exists $database]} {
    fail "no database $database"
}

puts "report_added: reading $database"
source flow/lib/open.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report_file $build/reports/added_cells.rpt
set table_file $build/reports/added_cells.tsv

# Units of the synthesized netlist
# Cells of the top module itself carry bare names (_1198_) and count as top.
set known_units {
    u_fir u_lms u_delay_est u_capture u_sequencer u_sram_tx0 u_sram_tx1 u_sram_fb0 u_sram_fb1
    u_regs u_apb_bridge u_passthrough u_core_reset u_apb_reset
}
set unit_order [concat $known_units top spare clock no_load]

# Classes of added cells, with the step that adds them
set added_classes {
    load_slew    repair
    remap        repair
    rebuffer     repair
    fanout       repair
    hold         repair
    max_cap      repair
    max_length   repair
    tie          repair
    input        ports
    output       ports
    input_named  flow
    split_tree   flow
    memory_hold  flow
    port_hold    flow
    reset_tree   flow
    memory_clock flow
    clock_tree   {clock tree}
}
set synthesized_classes {register clock_gate logic}
set spare_classes {spare}
set repair_prefix {^(load_slew|remap|rebuffer|fanout|hold|max_cap|max_length|input|output)[0-9]+$}

# Readable name without the escapes of the database
proc plain {name} {
    string map {\\ {}} $name
}

proc master_area {master} {
    global units
    expr {[$master getWidth] / double($units) * [$master getHeight] / double($units)}
}

# Tell buffers and inverters by their Liberty function
proc is_repeater {master} {
    global repeater_cache
    set name [$master getName]
    if {![info exists repeater_cache($name)]} {
        set cell [get_lib_cells -quiet */$name]
        set repeater_cache($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $repeater_cache($name)
}

proc is_clock_gate {master} {
    set cell [get_lib_cells -quiet */[$master getName]]
    expr {$cell ne "" && [get_property $cell is_clock_gate]}
}

# Tie cells drive a constant and have no signal input
proc is_tie {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    expr {$inputs == 0 && $outputs == 1}
}

# Classify one instance
# Returns the class and, for a synthesized cell or a memory, its unit. The repair's tie cells
# take the name of their load and a number (u_sram_fb0.u_macro_39619), so a tie cell is
# matched before the unit names. The parting buffers of placement are named after their
# net and side, and the tool may add a number to keep the name unique.
proc classify {inst} {
    global known_units repair_prefix
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        return {fill {}}
    }
    if {[$master isBlock]} {
        if {![regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit] || $unit ni $known_units} {
            fail "memory $name has no known unit prefix"
        }
        return [list macro $unit]
    }
    if {[string match spare_* $name]} {
        return {spare spare}
    }
    if {[string match clkbuf_* $name]} {
        return {clock_tree clock}
    }
    if {[string match memory_clock_* $name]} {
        return {memory_clock clock}
    }
    if {[regexp {^memory_hold[0-9]*$} $name]} {
        return {memory_hold {}}
    }
    if {[regexp {^port_hold[0-9]*$} $name]} {
        return {port_hold {}}
    }
    if {[regexp {^(core|apb)_reset_tree_} $name]} {
        return {reset_tree {}}
    }
    if {[regexp $repair_prefix $name -> class]} {
        return [list $class {}]
    }
    if {[regexp {_input[0-9]*$} $name]} {
        return {input_named {}}
    }
    if {[regexp {_(north|south)[0-9]*$} $name]} {
        return {split_tree {}}
    }
    if {[is_tie $master] && [regexp {_[0-9]+$} $name]} {
        return {tie {}}
    }
    if {[regexp {^_[0-9]+_$} $name]} {
        set unit top
    } elseif {![regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit] || $unit ni $known_units} {
        fail "unknown instance prefix: $name ([$master getName])"
    }
    if {[is_clock_gate $master]} {
        return [list clock_gate $unit]
    }
    if {[$master isSequential]} {
        return [list register $unit]
    }
    return [list logic $unit]
}

# Classify every instance
# The layout tool marks every cell that it or a flow script inserted as a timing cell, which
# must agree with the name, since a renamed cell would else be counted in the wrong class.
puts "report_added: classifying [llength [$block getInsts]] instances"
set added_count 0
set fill_count 0
set fill_area 0.0
set fill_not_spacer_area 0.0
set macro_count 0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    lassign [classify $inst] class unit
    set master [$inst getMaster]
    set area [master_area $master]
    set inst_class($inst) $class
    set inst_area($inst) $area
    if {$class eq "fill"} {
        incr fill_count
        set fill_area [expr {$fill_area + $area}]
        if {[$master getType] ne "CORE_SPACER"} {
            set fill_not_spacer_area [expr {$fill_not_spacer_area + $area}]
        }
        continue
    }
    if {$class eq "macro"} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        set inst_unit($inst) $unit
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set inserted [expr {[$inst getSourceType] eq "TIMING"}]
    if {[dict exists $added_classes $class]} {
        if {!$inserted} {
            fail "[plain [$inst getName]] is named as $class but the database holds it as a netlist cell"
        }
        set added($inst) $class
        incr added_count
    } elseif {$inserted} {
        fail "[plain [$inst getName]] is named as a $unit cell but the database holds it as inserted by the layout tool"
    }
    if {$unit ne ""} {
        set inst_unit($inst) $unit
    }
}
if {$unplaced > 0} {
    fail "$unplaced standard cells are not placed"
}
puts "report_added: $added_count added cells, $fill_count fill cells, $macro_count memories"

# Units of the synthesized loads behind an added cell
# The walk goes forward through added cells, so each subtree is counted once and kept. Ports
# are not units and are left out.
proc downstream_units {inst} {
    global added inst_unit inst_class downstream
    if {[info exists downstream($inst)]} {
        return $downstream($inst)
    }
    set downstream($inst) {}
    set counts {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_inst [$load getInst]
            if {$inst_class($load_inst) eq "fill"} {
                continue
            }
            if {[info exists added($load_inst)]} {
                dict for {unit count} [downstream_units $load_inst] {
                    dict incr counts $unit $count
                }
            } else {
                dict incr counts $inst_unit($load_inst)
            }
        }
    }
    set downstream($inst) $counts
}

# Trace an added cell back to its root
# The walk goes back through added buffers and inverters. An added cell of any other function
# (remapped logic, a tie cell) is a root of its own, with its output net as root net.
proc root_of {inst} {
    global added root_cache
    if {[info exists root_cache($inst)]} {
        return $root_cache($inst)
    }
    if {![is_repeater [$inst getMaster]]} {
        set output {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq {}} {
            fail "added cell [plain [$inst getName]] drives no net"
        }
        set root_cache($inst) [list [$output getNet] $inst [[$output getMTerm] getName]]
        return $root_cache($inst)
    }
    set input {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    if {$input eq {} || [$input getNet] eq "NULL"} {
        fail "added cell [plain [$inst getName]] has no input net"
    }
    set net [$input getNet]
    set root {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            set root [list $net port [$bterm getName]]
        }
    }
    if {$root eq {}} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            fail "net [plain [$net getName]] in front of [plain [$inst getName]] has no driver"
        }
        set driver_inst [$driver getInst]
        if {[info exists added($driver_inst)]} {
            set root [root_of $driver_inst]
        } else {
            set root [list $net $driver_inst [[$driver getMTerm] getName]]
        }
    }
    set root_cache($inst) $root
    return $root
}

# Count the loads and the depth of added repeaters behind a net
# Loads are the input pins of synthesized cells and memories and the output ports. An added
# cell that is not a repeater roots a tree of its own and ends the walk.
proc tree_of {net} {
    global added
    set loads 0
    set depth 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![info exists added($inst)]} {
            incr loads
            continue
        }
        if {![is_repeater [$inst getMaster]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lassign [tree_of [$output getNet]] below_loads below_depth
                incr loads $below_loads
                set depth [expr {max($depth, $below_depth + 1)}]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    list $loads $depth
}

# Give every added cell a unit and a root
# A clock cell belongs to the clock. Any other takes the unit of most of its synthesized loads
# (the first by name on a tie), and one with no synthesized load, such as an output port
# buffer, takes the unit of its root driver. A cell with neither counts as no_load.
puts "report_added: walking forward and back from $added_count added cells"
foreach inst [array names added] {
    set root [root_of $inst]
    set root_net [lindex $root 0]
    dict lappend group_members $root_net $inst
    set root_driver($root_net) [lrange $root 1 2]
    if {[info exists inst_unit($inst)]} {
        continue
    }
    set counts [downstream_units $inst]
    if {[dict size $counts] > 0} {
        set ranked [lsort -stride 2 -index 0 [dict get $counts]]
        set ranked [lsort -stride 2 -index 1 -integer -decreasing $ranked]
        set inst_unit($inst) [lindex $ranked 0]
        continue
    }
    lassign [lrange $root 1 2] driver pin
    if {$driver ne "port" && [info exists inst_unit($driver)] && ![info exists added($driver)]} {
        set inst_unit($inst) $inst_unit($driver)
    } else {
        set inst_unit($inst) no_load
    }
}
puts "report_added: [dict size $group_members] root nets"

# Sum cells and area by class and by unit
# The spare groups are neither synthesized nor added by repair, so they count as a class and a
# unit of their own.
foreach class [concat $synthesized_classes $spare_classes [dict keys $added_classes]] {
    set class_cells($class) 0
    set class_area($class) 0.0
}
foreach unit $unit_order {
    foreach side {synthesized added} {
        set unit_cells($unit,$side) 0
        set unit_area($unit,$side) 0.0
    }
}
set total_cells 0
set total_area 0.0
foreach inst [array names inst_class] {
    set class $inst_class($inst)
    if {$class in {fill macro}} {
        continue
    }
    set unit $inst_unit($inst)
    if {$unit ni $unit_order} {
        fail "unit $unit of [plain [$inst getName]] is not known"
    }
    set side [expr {[info exists added($inst)] || $class in $spare_classes ? "added" : "synthesized"}]
    set area $inst_area($inst)
    incr class_cells($class)
    set class_area($class) [expr {$class_area($class) + $area}]
    incr unit_cells($unit,$side)
    set unit_area($unit,$side) [expr {$unit_area($unit,$side) + $area}]
    dict incr unit_class_cells "$unit $class"
    incr total_cells
    set total_area [expr {$total_area + $area}]
}

# Hold the sums to the layout tool's own count and design area
# The tool's design area counts every instance but the spacer cells, so the memories and any
# tap or antenna cells are taken off it.
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isPlaced] && ![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        incr placed_cells
    }
}
set tool_area [expr {[rsz::design_area] * 1e12 - $macro_area - $fill_not_spacer_area}]
set class_sum_cells 0
set class_sum_area 0.0
foreach class [array names class_cells] {
    incr class_sum_cells $class_cells($class)
    set class_sum_area [expr {$class_sum_area + $class_area($class)}]
}
set unit_sum_cells 0
set unit_sum_area 0.0
foreach key [array names unit_cells] {
    incr unit_sum_cells $unit_cells($key)
    set unit_sum_area [expr {$unit_sum_area + $unit_area($key)}]
}
set added_sum 0
foreach class [dict keys $added_classes] {
    incr added_sum $class_cells($class)
}
set group_sum 0
dict for {net members} $group_members {
    incr group_sum [llength $members]
}
puts [format "report_added: the classes hold %d cells of %.1f um2, the placement %d cells of %.1f um2" \
    $class_sum_cells $class_sum_area $placed_cells $tool_area]
if {$class_sum_cells != $placed_cells || abs($class_sum_area - $tool_area) > 0.01} {
    fail [format "the classes hold %d cells of %.1f um2, the placement %d cells of %.1f um2" \
        $class_sum_cells $class_sum_area $placed_cells $tool_area]
}
if {$unit_sum_cells != $placed_cells || abs($unit_sum_area - $class_sum_area) > 0.01} {
    fail [format "the units hold %d cells of %.1f um2, the classes %d cells of %.1f um2" \
        $unit_sum_cells $unit_sum_area $class_sum_cells $class_sum_area]
}
if {$added_sum != $added_count || $group_sum != $added_count} {
    fail "$added_count added cells, but $added_sum in the classes and $group_sum under the root nets"
}

# Rank the root nets by their added cells
set groups {}
dict for {net members} $group_members {
    set area 0.0
    set classes {}
    foreach inst $members {
        set area [expr {$area + $inst_area($inst)}]
        dict incr classes $added($inst)
    }
    lappend groups [list $net [llength $members] $area $classes]
}
set groups [lsort -real -decreasing -index 2 $groups]
set groups [lsort -integer -decreasing -index 1 $groups]
set top_groups [lrange $groups 0 24]

# Describe the top nets
puts "report_added: tracing the loads of the [llength $top_groups] largest root nets"
set net_rows {}
foreach group $top_groups {
    lassign $group net count area classes
    lassign $root_driver($net) driver pin
    if {$driver eq "port"} {
        set driver_text "port $pin"
    } else {
        set driver_text "[plain [$driver getName]]/$pin"
        if {[info exists added($driver)]} {
            append driver_text " ($added($driver))"
        }
    }
    lassign [tree_of $net] loads depth
    set class_text {}
    foreach {class class_count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
        lappend class_text "$class $class_count"
    }
    lappend net_rows [list $count $area $loads $depth $driver_text [plain [$net getName]] [join $class_text ", "]]
}

# Write the report
set out [open $report_file w]
puts $out "Cells added by layout, [plain [$block getName]], $database"
puts $out ""
puts $out "Cells by class"
puts $out "Area is the cell's LEF area. Fill, decap, tap and antenna cells and the memories are not in the total."
puts $out ""
puts $out [format "%-14s %-12s %7s %7s %12s %7s" class "added by" cells "cells%" "area um2" "area%"]
foreach class [concat $synthesized_classes $spare_classes [dict keys $added_classes]] {
    set origin [expr {$class in $synthesized_classes ? "synthesis" : ($class in $spare_classes ? "spare cells" : [dict get $added_classes $class])}]
    puts $out [format "%-14s %-12s %7d %6.1f%% %12.1f %6.1f%%" $class $origin $class_cells($class) \
        [expr {100.0 * $class_cells($class) / $total_cells}] $class_area($class) [expr {100.0 * $class_area($class) / $total_area}]]
}
set synthesized_cells 0
set synthesized_area 0.0
foreach class $synthesized_classes {
    incr synthesized_cells $class_cells($class)
    set synthesized_area [expr {$synthesized_area + $class_area($class)}]
}
puts $out [format "%-14s %-12s %7d %6.1f%% %12.1f %6.1f%%" synthesized "" $synthesized_cells \
    [expr {100.0 * $synthesized_cells / $total_cells}] $synthesized_area [expr {100.0 * $synthesized_area / $total_area}]]
set spare_cells 0
set spare_area 0.0
foreach class $spare_classes {
    incr spare_cells $class_cells($class)
    set spare_area [expr {$spare_area + $class_area($class)}]
}
puts $out [format "%-14s %-12s %7d %6.1f%% %12.1f %6.1f%%" spare "" $spare_cells \
    [expr {100.0 * $spare_cells / $total_cells}] $spare_area [expr {100.0 * $spare_area / $total_area}]]
set layout_area [expr {$total_area - $synthesized_area - $spare_area}]
puts $out [format "%-14s %-12s %7d %6.1f%% %12.1f %6.1f%%" added "" $added_count \
    [expr {100.0 * $added_count / $total_cells}] $layout_area [expr {100.0 * $layout_area / $total_area}]]
puts $out [format "%-14s %-12s %7d %7s %12.1f" total "" $total_cells "" $total_area]
puts $out [format "%-14s %-12s %7d %7s %12.1f" fill "" $fill_count "" $fill_area]
puts $out [format "%-14s %-12s %7d %7s %12.1f" memories "" $macro_count "" $macro_area]
puts $out ""

puts $out "Cells by unit"
puts $out "An added cell counts in the unit of most of its synthesized loads, else in that of its root driver, and a"
puts $out "clock buffer in the clock. Top holds the top module's own cells, spare the spare groups, and no_load"
puts $out "the added cells that have neither a synthesized load nor a synthesized root."
puts $out ""
puts $out [format "%-14s %11s %12s %7s %12s %7s %12s %7s" unit synthesized "um2" added "um2" total "um2" "added%"]
foreach unit $unit_order {
    set cells [expr {$unit_cells($unit,synthesized) + $unit_cells($unit,added)}]
    if {$cells == 0} {
        continue
    }
    set area [expr {$unit_area($unit,synthesized) + $unit_area($unit,added)}]
    puts $out [format "%-14s %11d %12.1f %7d %12.1f %7d %12.1f %6.1f%%" $unit \
        $unit_cells($unit,synthesized) $unit_area($unit,synthesized) $unit_cells($unit,added) $unit_area($unit,added) \
        $cells $area [expr {100.0 * $unit_area($unit,added) / $area}]]
}
puts $out [format "%-14s %11d %12.1f %7d %12.1f %7d %12.1f %6.1f%%" total $synthesized_cells $synthesized_area \
    [expr {$added_count + $spare_cells}] [expr {$total_area - $synthesized_area}] $total_cells $total_area \
    [expr {100.0 * ($total_area - $synthesized_area) / $total_area}]]
puts $out ""

puts $out "Added cells by unit and class"
puts $out ""
set used_classes {}
foreach class [dict keys $added_classes] {
    if {$class_cells($class) > 0} {
        lappend used_classes $class
    }
}
set line [format "%-14s" unit]
foreach class $used_classes {
    append line [format " %[expr {max(5, [string length $class])}]s" $class]
}
puts $out $line
foreach unit $unit_order {
    if {$unit_cells($unit,added) == 0} {
        continue
    }
    set line [format "%-14s" $unit]
    foreach class $used_classes {
        set count [expr {[dict exists $unit_class_cells "$unit $class"] ? [dict get $unit_class_cells "$unit $class"] : 0}]
        append line [format " %[expr {max(5, [string length $class])}]d" $count]
    }
    puts $out $line
}
puts $out ""

puts $out "Root nets with the most added cells"
puts $out "The root is the first driver in front of the added cells that is not an added buffer or inverter."
puts $out "Loads are the synthesized and memory input pins and the output ports behind them, and depth is"
puts $out "the longest chain of added buffers and inverters from the root net to a load."
puts $out ""
set driver_width 11
set net_width 8
foreach row $net_rows {
    set driver_width [expr {max($driver_width, [string length [lindex $row 4]])}]
    set net_width [expr {max($net_width, [string length [lindex $row 5]])}]
}
puts $out [format "%4s %6s %9s %6s %5s  %-*s  %-*s  %s" rank added "um2" loads depth \
    $driver_width "root driver" $net_width "root net" classes]
set rank 0
foreach row $net_rows {
    incr rank
    lassign $row count area loads depth driver_text net_name class_text
    puts $out [format "%4d %6d %9.1f %6d %5d  %-*s  %-*s  %s" $rank $count $area $loads $depth \
        $driver_width $driver_text $net_width $net_name $class_text]
}
close $out
puts "report_added: wrote $report_file"

# Write the class list for the power split
set out [open $table_file w]
puts $out "instance\tmaster\tclass\tunit\tarea"
set rows {}
foreach inst [array names inst_class] {
    set unit [expr {[info exists inst_unit($inst)] ? $inst_unit($inst) : ""}]
    lappend rows [list [plain [$inst getName]] [[$inst getMaster] getName] $inst_class($inst) $unit \
        [format %.4f $inst_area($inst)]]
}
foreach row [lsort -index 0 $rows] {
    puts $out [join $row \t]
}
close $out
puts "report_added: wrote $table_file"
puts [format "report_added: total %d placed cells of %.1f um2, %d added (%.1f%%) of %.1f um2, %d spare of %.1f um2" \
    $total_cells $total_area $added_count [expr {100.0 * $added_count / $total_cells}] $layout_area $spare_cells $spare_area]
