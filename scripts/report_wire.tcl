# Wire by unit and net class

proc fail {message} {
    puts "report_wire: FAIL $message"
    error "report_wire: $message"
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

puts "report_wire: reading $database"
source flow/lib/open.tcl
if {[info exists ::env(REPORT_THREADS)]} {
    set_thread_count $::env(REPORT_THREADS)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Name the reports after the stage, the final layout's without a suffix
# A globally routed stage has no wires yet, and its nets are measured on their route guides.
set stem [file rootname [file tail $stage_input]]
set suffix [expr {$stem eq "6_final" ? "" : "_$stem"}]
set table_file $build/reports/wire_nets$suffix.tsv
set report_file $build/reports/wire_summary$suffix.rpt
set guided [string match 5_1_* $stem]
if {$guided} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        fail "$stage_input has no gcell grid, so its guides can't be measured"
    }
    set grid_x [lsort -integer [$grid getGridX]]
    set grid_y [lsort -integer [$grid getGridY]]
    lappend grid_x [[$block getDieArea] xMax]
    lappend grid_y [[$block getDieArea] yMax]
    puts "report_wire: measuring the route guides of $stage_input"
}

proc plain {name} {
    string map {\\ {}} $name
}

proc um {value} {
    global units
    expr {$value / double($units)}
}

# Measure a routed wire by layer
# The length is that of the path centre lines from point to point, as the router counts it,
# so patches and the wire ends beyond the last point are left out.
proc wire_lengths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set lengths {}
    set started 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
            $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set started 0
            continue
        }
        if {$opcode != $::odb::dbWireDecoder_POINT && $opcode != $::odb::dbWireDecoder_POINT_EXT} {
            continue
        }
        lassign [$decoder getPoint] x y
        if {$started} {
            dict incr lengths [[$decoder getLayer] getName] [expr {abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
        set started 1
    }
    odb::delete_dbWireDecoder $decoder
    return $lengths
}

# Measure a net's route guides by layer
# A guide covers one or more gcells on one layer. Along its layer's direction the gcells of a
# net form runs, and a run of n gcells is taken as n - 1 gcell pitches of wire from centre to
# centre. A gcell alone on its layer is a via or a pin access.
proc gcell_index {lines value} {
    set low 0
    set high [expr {[llength $lines] - 2}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $lines $middle] <= $value} {
            set low $middle
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $low
}
proc guide_lengths {net} {
    global grid_x grid_y
    set cells {}
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set box [$guide getBox]
        set direction [$layer getDirection]
        for {set column [gcell_index $grid_x [$box xMin]]} {$column <= [gcell_index $grid_x [expr {[$box xMax] - 1}]]} {incr column} {
            for {set row [gcell_index $grid_y [$box yMin]]} {$row <= [gcell_index $grid_y [expr {[$box yMax] - 1}]]} {incr row} {
                set width [expr {[lindex $grid_x [expr {$column + 1}]] - [lindex $grid_x $column]}]
                set height [expr {[lindex $grid_y [expr {$row + 1}]] - [lindex $grid_y $row]}]
                dict set cells [$layer getName] "$column $row" [list $direction $width $height]
            }
        }
    }
    set lengths {}
    dict for {layer members} $cells {
        set lines {}
        dict for {key figures} $members {
            lassign $key column row
            lassign $figures direction width height
            if {$direction eq "HORIZONTAL"} {
                dict lappend lines $row [list $column $width]
            } else {
                dict lappend lines $column [list $row $height]
            }
        }
        set length 0
        dict for {line steps} $lines {
            set previous {}
            foreach step [lsort -integer -index 0 $steps] {
                lassign $step index pitch
                if {$previous ne "" && $index == [lindex $previous 0] + 1} {
                    incr length [expr {([lindex $previous 1] + $pitch) / 2}]
                }
                set previous $step
            }
        }
        if {$length > 0} {
            dict set lengths $layer $length
        }
    }
    return $lengths
}

# Find the memories
set memory_units {u_sram_tx0 u_sram_fb0 u_sram_tx1 u_sram_fb1}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^(u_sram_[a-z0-9]+)\.} [$inst getName] -> unit] && $unit in $memory_units} {
        set memory($unit) $inst
    }
}
foreach unit $memory_units {
    if {![info exists memory($unit)]} {
        fail "no memory macro in unit $unit"
    }
    set macro_box [$memory($unit) getBBox]
    set memory_box($unit) [list [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [$macro_box yMax]]
    puts [format "report_wire: %-10s at (%.2f %.2f) (%.2f %.2f) um, %s" $unit {*}[lmap value $memory_box($unit) {um $value}] \
        [$memory($unit) getOrient]]
}

# Check the rows of the sandwich
# TX0 and FB0 form the top row and TX1 and FB1 the row below, with each transmit memory
# west of its feedback memory, so the transmit memories stand west in the channel.
foreach {west east} {u_sram_tx0 u_sram_fb0 u_sram_tx1 u_sram_fb1} {
    lassign $memory_box($west) west_x0 west_y0 west_x1 west_y1
    lassign $memory_box($east) east_x0 east_y0 east_x1 east_y1
    if {$west_y0 != $east_y0 || $west_x1 >= $east_x0} {
        fail "$west does not stand west of $east in one row"
    }
}
if {[lindex $memory_box(u_sram_tx1) 3] >= [lindex $memory_box(u_sram_tx0) 1]} {
    fail "u_sram_tx1 does not stand below u_sram_tx0"
}
set channel_middle [expr {([lindex $memory_box(u_sram_tx0) 2] + [lindex $memory_box(u_sram_fb0) 0]) / 2.0}]
set side_of(u_sram_tx0) west
set side_of(u_sram_tx1) west
set side_of(u_sram_fb0) east
set side_of(u_sram_fb1) east
puts [format "report_wire: the channel divides at x = %.2f um, TX0 and TX1 west, FB0 and FB1 east" [um $channel_middle]]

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

proc name_unit {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^_[0-9]+_$} $name]} {
        return top
    }
    return ""
}

# Give every cell a unit
# A synthesized cell takes the first part of its name, and the top module's own cells (_1493_)
# count as top. Buffers and inverters added by layout are looked through, so a net behind
# them takes the unit of the original driver. Any other added cell (remapped logic, tie
# cells) takes the unit in its own name, since tie cells are named after their load, or else
# the unit in the name of the net it drives, which keeps its synthesized name. A tie cell
# with neither counts as constant. The rest take a unit from their loads further below.
puts "report_wire: sorting [llength [$block getInsts]] cells"
set added_units {}
set unnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        continue
    }
    set name [$inst getName]
    if {[string match spare_* $name]} {
        set unit_of($inst) spare
        continue
    }
    if {[$inst getSourceType] ne "TIMING"} {
        set unit [name_unit $name]
        if {$unit eq ""} {
            fail "no unit in the name of [plain $name] ([$master getName])"
        }
        set unit_of($inst) $unit
        continue
    }
    if {[is_repeater $master]} {
        set looked_through($inst) 1
        continue
    }
    set unit [name_unit $name]
    if {$unit eq ""} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set unit [name_unit [[$iterm getNet] getName]]
            }
        }
    }
    if {$unit eq ""} {
        set inputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                incr inputs
            }
        }
        if {$inputs == 0} {
            set unit constant
        }
    }
    if {$unit eq ""} {
        lappend unnamed $inst
        continue
    }
    set unit_of($inst) $unit
    dict incr added_units $unit
}
puts "report_wire: [array size looked_through] added buffers and inverters are looked through"

# Trace a net back to its original driver
# Returns port and its name, or the driving cell.
proc root_of {net} {
    global looked_through root_cache
    if {[info exists root_cache($net)]} {
        return $root_cache($net)
    }
    set root {none {}}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            set root [list port [$bterm getName]]
        }
    }
    if {[lindex $root 0] eq "none"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [$driver isOutputSignal]} {
            set inst [$driver getInst]
            if {[info exists looked_through($inst)]} {
                set root {none {}}
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        set root [root_of [$iterm getNet]]
                    }
                }
            } else {
                set root [list cell $inst]
            }
        }
    }
    set root_cache($net) $root
    return $root
}

# Trace a net forward to its final loads
# Returns the units reached at data pins and the output ports, each with its count, and the
# count of final loads of each kind: data, scan (SCD, SCE and the scan ports) and reset
# (RESET_B, which also takes the tie-offs of registers without reset).
proc loads_of {net} {
    global looked_through unit_of loads_cache scan_ports
    if {[info exists loads_cache($net)]} {
        return $loads_cache($net)
    }
    set data_units {}
    set load_ports {}
    set kinds {data 0 scan 0 reset 0}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[info exists looked_through($inst)]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [loads_of [$output getNet]] below_units below_ports below_kinds
                    dict for {unit count} $below_units {
                        dict incr data_units $unit $count
                    }
                    dict for {port count} $below_ports {
                        dict incr load_ports $port $count
                    }
                    dict for {kind count} $below_kinds {
                        dict incr kinds $kind $count
                    }
                }
            }
            continue
        }
        if {![info exists unit_of($inst)]} {
            continue
        }
        switch [[$iterm getMTerm] getName] {
            SCD - SCE { dict incr kinds scan }
            RESET_B { dict incr kinds reset }
            default {
                dict incr kinds data
                dict incr data_units $unit_of($inst)
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict incr load_ports [$bterm getName]
            dict incr kinds [expr {[regexp $scan_ports [$bterm getName]] ? "scan" : "data"}]
        }
    }
    set loads_cache($net) [list $data_units $load_ports $kinds]
}

set scan_ports {^(scan_in|scan_out)(\[[0-9]+\])?$|^scan_en$}

# Give the remaining added cells the unit of most of their data loads
# Ties go to the first unit by name. The traces are dropped afterwards, since they were made
# while these cells had no unit.
foreach inst $unnamed {
    set counts {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set counts [lindex [loads_of [$iterm getNet]] 0]
        }
    }
    if {[dict size $counts] == 0} {
        set unit added
    } else {
        set ranked [lsort -stride 2 -index 0 $counts]
        set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $ranked] 0]
    }
    set unit_of($inst) $unit
    dict incr added_units $unit
}
array unset loads_cache
puts "report_wire: other added cells by unit: $added_units"
set clock_ports {clk pclk}
set passthrough_ports {^rp_(in|out)_}

# Name a class by the units that it joins
proc class_name {kind ends} {
    if {[llength $ends] > 4} {
        return "$kind [llength $ends] units"
    }
    return "$kind [join $ends /]"
}

# Classify every net
# The first rule that holds gives the class: clock (the database marks the net as clock),
# scan (scan loads only), reset (reset pins only), pass-through (driver and data loads in
# u_passthrough or on rp_ ports), port (a port at either end), memory (a cell of a u_sram_
# unit, the macro or its read register, as driver or data load), inside one unit, or between
# units. A net's unit is that of its original driver, port for an input port and clock for
# the clk and pclk ports.
puts "report_wire: classifying and measuring the nets"
set supply_nets 0
set unrouted_nets 0
set rows {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        incr supply_nets
        continue
    }
    set name [plain [$net getName]]
    set pins 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            incr pins
        }
    }
    incr pins [llength [$net getBTerms]]
    if {$guided} {
        set routed [expr {[llength [$net getGuides]] > 0}]
    } else {
        set wire [$net getWire]
        set routed [expr {$wire ne "NULL"}]
    }
    if {!$routed} {
        if {$pins >= 2} {
            fail "net $name has $pins pins but no [expr {$guided ? "route guide" : "routed wire"}]"
        }
        incr unrouted_nets
        continue
    }

    lassign [root_of $net] root_kind root
    lassign [loads_of $net] data_units load_ports kinds
    set ends {}
    set ports [dict keys $load_ports]
    switch $root_kind {
        port {
            lappend ports $root
            set unit [expr {$root in $clock_ports ? "clock" : "port"}]
        }
        cell {
            set unit $unit_of($root)
            lappend ends $unit
        }
        default {
            set unit undriven
        }
    }
    set ends [lsort -unique [concat $ends [dict keys $data_units]]]

    set passthrough [expr {[llength $ends] + [llength $ports] > 0}]
    foreach end $ends {
        if {$end ne "u_passthrough"} {
            set passthrough 0
        }
    }
    foreach port $ports {
        if {![regexp $passthrough_ports $port]} {
            set passthrough 0
        }
    }
    set memories {}
    set others {}
    foreach end $ends {
        if {$end in $memory_units} {
            lappend memories $end
        } else {
            lappend others $end
        }
    }
    if {[$net getSigType] eq "CLOCK"} {
        set class clock
    } elseif {[dict get $kinds data] == 0 && [dict get $kinds reset] == 0 && [dict get $kinds scan] > 0} {
        set class scan
    } elseif {[dict get $kinds data] == 0 && [dict get $kinds reset] > 0} {
        set class reset
    } elseif {$passthrough} {
        set class passthrough
    } elseif {[llength $ports] > 0} {
        set class port
    } elseif {[llength $memories] > 0} {
        set class [class_name memory [concat $memories $others]]
    } elseif {[llength $ends] == 1} {
        set class "inside [lindex $ends 0]"
    } elseif {[llength $ends] > 1} {
        set class [class_name between $ends]
    } else {
        set class "no load"
    }

    set lengths [expr {$guided ? [guide_lengths $net] : [wire_lengths $wire]}]
    set length 0
    dict for {layer value} $lengths {
        incr length $value
    }
    set net_class($net) $class
    set net_ends($net) $ends
    set net_length($net) $length
    lappend rows [list $name $class $unit $length $pins $lengths]
}
puts "report_wire: [llength $rows] routed signal nets, $supply_nets supply nets skipped, $unrouted_nets nets of one pin without wire"

# Sum by class, unit and layer
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}
set total 0
set group_order {clock scan reset passthrough port memory inside between other}
foreach row $rows {
    lassign $row name class unit length pins lengths
    set group [lindex $class 0]
    if {$group ni $group_order} {
        set group other
    }
    incr total $length
    dict incr class_length $class $length
    dict incr class_nets $class
    dict incr group_length $group $length
    dict incr group_nets $group
    dict incr unit_length $unit $length
    dict incr unit_nets $unit
    dict incr unit_group "$unit $group" $length
    dict for {layer value} $lengths {
        dict incr layer_length $layer $value
        dict incr group_layer "$group $layer" $value
    }
}
set layer_sum 0
dict for {layer value} $layer_length {
    incr layer_sum $value
}
set class_sum 0
dict for {class value} $class_length {
    incr class_sum $value
}
set unit_sum 0
dict for {unit value} $unit_length {
    incr unit_sum $value
}
set used_layers {}
foreach layer $layers {
    if {[dict exists $layer_length $layer]} {
        lappend used_layers $layer
    }
}
set used_groups {}
foreach group $group_order {
    if {[dict exists $group_length $group]} {
        lappend used_groups $group
    }
}
if {$layer_sum != $total || $class_sum != $total || $unit_sum != $total} {
    fail "the layers hold $layer_sum, the classes $class_sum and the units $unit_sum of $total database units"
}

# Place the engines
set engines {u_capture u_delay_est u_lms u_sequencer}
foreach engine $engines {
    set engine_area($engine) 0.0
    set engine_x($engine) 0.0
    set engine_y($engine) 0.0
    set engine_cells($engine) 0
    set engine_west($engine) 0.0
}
foreach inst [$block getInsts] {
    if {![info exists unit_of($inst)] || $unit_of($inst) ni $engines || [$inst getSourceType] eq "TIMING"} {
        continue
    }
    set engine $unit_of($inst)
    set cell_box [$inst getBBox]
    set area [expr {double([$cell_box getDX]) * [$cell_box getDY]}]
    set engine_area($engine) [expr {$engine_area($engine) + $area}]
    set engine_x($engine) [expr {$engine_x($engine) + $area * ([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
    set engine_y($engine) [expr {$engine_y($engine) + $area * ([$cell_box yMin] + [$cell_box yMax]) / 2.0}]
    if {[$cell_box xMin] + [$cell_box xMax] < 2 * $channel_middle} {
        set engine_west($engine) [expr {$engine_west($engine) + $area}]
    }
    incr engine_cells($engine)
}
foreach engine $engines {
    if {$engine_cells($engine) == 0} {
        fail "no synthesized cell in $engine"
    }
    set engine_x($engine) [expr {$engine_x($engine) / $engine_area($engine)}]
    set engine_y($engine) [expr {$engine_y($engine) / $engine_area($engine)}]
    set engine_west($engine) [expr {100.0 * $engine_west($engine) / $engine_area($engine)}]
    set engine_side($engine) [expr {$engine_x($engine) < $channel_middle ? "west" : "east"}]
}

# Follow each memory through the top module's logic
# The read-pair multiplexers and the address selects were merged into the top module, so an
# engine meets a memory only through them. The walk goes forward from the memory's cells and
# back from its inputs through added buffers, top cells and added logic of the top module,
# and stops at registers and at every other unit. Clock, reset and scan pins and the clock,
# scan and port nets are left out, since every unit shares them.
proc passes {inst} {
    global looked_through unit_of
    if {[info exists looked_through($inst)]} {
        return 1
    }
    expr {[info exists unit_of($inst)] && $unit_of($inst) eq "top" && ![[$inst getMaster] isSequential]}
}

set shared_pins {RESET_B SCD SCE}
foreach unit $memory_units {
    set queue {}
    foreach inst [$block getInsts] {
        if {![info exists unit_of($inst)] || $unit_of($inst) ne $unit} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$iterm getNet] ne "NULL" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni $shared_pins} {
                lappend queue [list [$iterm getNet] [expr {[$iterm isOutputSignal] ? "forward" : "back"}]]
            }
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net direction
        if {[info exists reached($unit,$direction,$net)] || ![info exists net_class($net)]
            || [lindex $net_class($net) 0] in {clock scan port passthrough}} {
            continue
        }
        set reached($unit,$direction,$net) 1
        set cone($unit,$net) 1
        if {$direction eq "forward"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [passes [$iterm getInst]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [list [$output getNet] forward]
                        }
                    }
                }
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [$driver isOutputSignal] && [passes [$driver getInst]]} {
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ni $shared_pins} {
                        lappend queue [list [$input getNet] back]
                    }
                }
            }
        }
    }
}

# Sum the wire that joins each engine to each memory
# A net joins them when it lies on the memory's walk and has the engine at one end. The
# direct figure counts only nets with the memory's cells at the other end.
foreach engine $engines {
    foreach unit $memory_units {
        set join_nets($engine,$unit) 0
        set join_length($engine,$unit) 0
        set direct_nets($engine,$unit) 0
        set direct_length($engine,$unit) 0
    }
}
foreach net [array names net_class] {
    set ends $net_ends($net)
    foreach engine $engines {
        if {$engine ni $ends} {
            continue
        }
        foreach unit $memory_units {
            if {![info exists cone($unit,$net)]} {
                continue
            }
            incr join_nets($engine,$unit)
            incr join_length($engine,$unit) $net_length($net)
            if {$unit in $ends} {
                incr direct_nets($engine,$unit)
                incr direct_length($engine,$unit) $net_length($net)
            }
        }
    }
}

# Judge each engine's side
# The nets are counted, not measured, to judge where the data pulls an engine, because an
# engine's wire to a memory grows with its distance to it.
foreach engine $engines {
    set pull(west) 0
    set pull(east) 0
    foreach unit $memory_units {
        incr pull($side_of($unit)) $join_nets($engine,$unit)
    }
    set engine_pull($engine) [list $pull(west) $pull(east)]
    if {$pull(west) == $pull(east)} {
        set engine_verdict($engine) "no pull to either side"
    } elseif {($pull(west) > $pull(east)) == ($engine_side($engine) eq "west")} {
        set engine_verdict($engine) "follows the data"
    } else {
        set engine_verdict($engine) "against the data"
    }
}

# Write the net table
set file [open $table_file w]
puts $file [join {net class unit length_um pins} \t]
foreach row [lsort -index 0 $rows] {
    lassign $row name class unit length pins
    puts $file [join [list $name $class $unit [format %.3f [um $length]] $pins] \t]
}
close $file

# Write the summary
set lines {}
lappend lines "[expr {$guided ? "Globally routed" : "Routed"}] wire of $stage_input by net class and unit"
lappend lines ""
if {$guided} {
    lappend lines "Lengths run from gcell centre to gcell centre along the route guides of every signal net."
} else {
    lappend lines "Lengths are the path centre lines of every routed signal net, as the router counts them."
}
lappend lines "Added buffers and inverters are looked through, so a net behind them is classed by its original"
lappend lines "driver and final loads. Other added cells take the unit in their own name or in the name of the"
lappend lines "net they drive, else constant for a tie cell and else the unit of most of their data loads. Top"
lappend lines "holds the top module's own cells, among them the read-pair multiplexers. A net's unit is that of"
lappend lines "its original driver, port for an input port and clock for the clock ports. The first class that"
lappend lines "fits is taken: clock, scan (scan inputs and scan ports only), reset (reset pins only, tie-offs"
lappend lines "included), passthrough (u_passthrough and rp_ ports only), port, memory (a cell of a u_sram_ unit"
lappend lines "as driver or data load), inside one unit, between units. The units of a class are the driver's and"
lappend lines "those of the data loads, named in full up to four."
lappend lines ""
lappend lines [format "%-12s %7s %12s %7s  %s" class nets "wire um" "share" [join [lmap layer $used_layers {format %10s $layer}] ""]]
foreach group $used_groups {
    set line [format "%-12s %7d %12.0f %6.1f%%  " $group [dict get $group_nets $group] [um [dict get $group_length $group]] \
        [expr {100.0 * [dict get $group_length $group] / $total}]]
    foreach layer $used_layers {
        set value [expr {[dict exists $group_layer "$group $layer"] ? [dict get $group_layer "$group $layer"] : 0}]
        append line [format %10.0f [um $value]]
    }
    lappend lines $line
}
set line [format "%-12s %7d %12.0f %6.1f%%  " total [llength $rows] [um $total] 100.0]
foreach layer $used_layers {
    append line [format %10.0f [um [dict get $layer_length $layer]]]
}
lappend lines $line
lappend lines ""

lappend lines "Classes in detail, longest first"
lappend lines ""
lappend lines [format "%-60s %7s %12s %7s" class nets "wire um" share]
foreach {class length} [lsort -stride 2 -index 1 -integer -decreasing $class_length] {
    lappend lines [format "%-60s %7d %12.0f %6.1f%%" $class [dict get $class_nets $class] [um $length] \
        [expr {100.0 * $length / $total}]]
}
lappend lines ""

lappend lines "Units by class of their nets, wire um"
lappend lines ""
lappend lines [format "%-14s %7s %10s%s" unit nets total [join [lmap group $used_groups {format %12s $group}] ""]]
foreach {unit length} [lsort -stride 2 -index 1 -integer -decreasing $unit_length] {
    set line [format "%-14s %7d %10.0f" $unit [dict get $unit_nets $unit] [um $length]]
    foreach group $used_groups {
        set value [expr {[dict exists $unit_group "$unit $group"] ? [dict get $unit_group "$unit $group"] : 0}]
        append line [format %12.0f [um $value]]
    }
    lappend lines $line
}
lappend lines ""

lappend lines "Engines and memories"
lappend lines ""
lappend lines [format "The channel divides at x = %.2f um. TX0 and TX1 stand west of it, FB0 and FB1 east." [um $channel_middle]]
lappend lines "The centroid is that of the engine's synthesized cells, weighted by area. A net joins an engine"
lappend lines "to a memory when it lies on the memory's walk through the top module's logic and ends at the"
lappend lines "engine. The direct columns hold the nets with the memory's own cells at the other end."
lappend lines ""
lappend lines [format "%-12s %-11s %6s %10s %7s %10s" engine memory nets "wire um" direct "wire um"]
foreach engine $engines {
    foreach unit $memory_units {
        lappend lines [format "%-12s %-11s %6d %10.0f %7d %10.0f" $engine $unit $join_nets($engine,$unit) \
            [um $join_length($engine,$unit)] $direct_nets($engine,$unit) [um $direct_length($engine,$unit)]]
    }
}
lappend lines ""
lappend lines "The side is that of the centroid, and west gives the share of the cell area west of the divide."
lappend lines "A net behind a read-pair multiplexer counts for both memories of its side."
lappend lines ""
lappend lines [format "%-12s %6s %10s %10s %6s %7s %10s %10s  %s" engine cells "x um" "y um" side "west %" \
    "nets west" "nets east" placement]
foreach engine $engines {
    lassign $engine_pull($engine) west east
    lappend lines [format "%-12s %6d %10.2f %10.2f %6s %7.1f %10d %10d  %s" $engine $engine_cells($engine) \
        [um $engine_x($engine)] [um $engine_y($engine)] $engine_side($engine) $engine_west($engine) $west $east \
        $engine_verdict($engine)]
}

set file [open $report_file w]
puts $file [join $lines \n]
close $file

# Print the summary lines
foreach group $used_groups {
    puts [format "report_wire: class %-12s %7d nets %12.0f um" $group [dict get $group_nets $group] [um [dict get $group_length $group]]]
}
foreach {unit length} [lsort -stride 2 -index 1 -integer -decreasing $unit_length] {
    puts [format "report_wire: unit %-14s %7d nets %12.0f um" $unit [dict get $unit_nets $unit] [um $length]]
}
foreach layer $used_layers {
    puts [format "report_wire: layer %-10s %12.0f um" $layer [um [dict get $layer_length $layer]]]
}
foreach engine $engines {
    lassign $engine_pull($engine) west east
    set joins {}
    foreach unit $memory_units {
        lappend joins [format "%s %d nets %.0f um" [string range $unit 7 end] $join_nets($engine,$unit) [um $join_length($engine,$unit)]]
    }
    puts [format "report_wire: engine %-11s at (%.1f %.1f) um, %s with %.0f%% of its area west, %s, %s (%d nets west, %d east)" \
        $engine [um $engine_x($engine)] [um $engine_y($engine)] $engine_side($engine) $engine_west($engine) [join $joins ", "] \
        $engine_verdict($engine) $west $east]
}
puts "report_wire: wrote $table_file and $report_file"
puts [format "report_wire: total %.0f um on %d routed signal nets" [um $total] [llength $rows]]
