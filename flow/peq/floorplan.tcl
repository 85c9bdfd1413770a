# Hanoi-PEQ floorplan

set stage_input 1_synth/peq_top.v
source flow/lib/open.tcl
source flow/lib/scan.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sum the cell area as it will stand after the scan swap
# The engines that work on the memories, and the memories' edge registers, are counted apart
# to size the channel.
set engine_pattern {^(u_capture|u_delay_est|u_lms|u_sequencer|u_sram_(tx|fb)[01])\.}
set cell_area 0.0
set macro_area 0.0
set engine_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
        lappend macros $inst
        continue
    }
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $engine_pattern [$inst getName]]} {
        set engine_area [expr {$engine_area + $area}]
    }
}

# Size the core for the target utilization
# The cells are expected to grow as much as release 3.0's did from its floorplan to its
# final layout, so that the finished layout, not the netlist, lands on the target.
set growth [expr {$measured_placed_area / $measured_floorplan_area - 1.0}]
set planned_area [expr {$cell_area * (1.0 + $growth) + $macro_area}]
set core_target [expr {$planned_area / $target_utilization}]

# Derive a 3:2 die around it
# The die of height h and width r h holds the core inside the margins, so that
# (r h - 2 mx) (h - 2 my) is the core area, which gives h. The margins are whole rows and
# sites, so that rows and tracks stay in step, and the height is then rounded up to whole rows.
set row_height 3.78
set site_width 0.48
set margin_y [expr {3 * $row_height}]
set margin_x [expr {21 * $site_width}]
set ratio $aspect_ratio
set b [expr {2.0 * $margin_x + 2.0 * $ratio * $margin_y}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set rows [expr {int(ceil(($die_height - 2.0 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set sites [expr {int(round(($ratio * $die_height - 2.0 * $margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]

# Keep the fixed outline
# The derivation above still runs, so that a netlist which would want another outline shows it.
puts [format "Floorplan: the netlist asks for %d rows of %d sites, the fixed outline has %d of %d" \
    $rows $sites $frozen_rows $frozen_sites]
set rows $frozen_rows
set sites $frozen_sites
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
puts [format "Floorplan: cells %.0f um2 (with scan), planned %.0f um2 with %.0f%% growth and %.0f um2 of macros" \
    $cell_area $planned_area [expr {100.0 * $growth}] $macro_area]
puts [format "Floorplan: core %.2f x %.2f um (%d rows of %d sites), die %.2f x %.2f um, ratio %.4f" \
    $core_width $core_height $rows $sites $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Floorplan: utilization %.1f%% now, %.1f%% planned" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {100.0 * $planned_area / ($core_width * $core_height)}]]

# Make the die, rows and tracks
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# Snap a length to the row grid above the core's bottom
proc row_floor {y} {
    global core_y0 row_height
    expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}
}

# Find the four memories by name
foreach inst $macros {
    foreach role {tx0 fb0 tx1 fb1} {
        if {[regexp -nocase "(^|\[_./\])${role}(\[_./\]|\$)" [$inst getName]]} {
            set memory($role) $inst
        }
    }
}
foreach role {tx0 fb0 tx1 fb1} {
    if {![info exists memory($role)]} {
        error "floorplan: no memory instance named like $role among [llength $macros] macros"
    }
}
set macro_master [$memory(tx0) getMaster]
set macro_width [expr {[$macro_master getWidth] / double($units)}]
set macro_height [expr {[$macro_master getHeight] / double($units)}]

# Size the channel between the memory rows
# Capture, estimator and LMS sit between the pin edges of the two rows at the channel density,
# once they have grown as much as they did in release 3.0. At a density of 0.6 the channel came
# out 333.9 um high, and global routing left 3,103 overflow tracks in it, twice release 3.0's
# 1,504. At 0.57 it is 350.4 um high and left 991.
set halo 10.0
set west_passage 40.0
set middle_passage 40.0
set channel_density 0.57
set minimum_channel 80.0
set sandwich_width [expr {2.0 * $macro_width + $middle_passage}]
# From release 5.0 the channel is sized from release 4.0's engine area, held in the settings,
# and not from this netlist's, so that a change of the engines keeps the lower memory row, the
# pins beside the channel and the supply straps where release 4.0 has them. The netlist's own
# figure is printed beside it.
set engine_growth [expr {$measured_channel_area / $measured_engine_area}]
set channel [expr {max($minimum_channel, $frozen_engine_area * $engine_growth / $channel_density / $sandwich_width + 2.0 * $halo)}]
set asked_channel [expr {max($minimum_channel, $engine_area * $engine_growth / $channel_density / $sandwich_width + 2.0 * $halo)}]
puts [format "Floorplan: engine cells %.0f um2, %.0f um2 once grown, would ask for a channel of %.1f um" \
    $engine_area [expr {$engine_area * $engine_growth}] $asked_channel]
puts [format "Floorplan: channel %.1f um from release 4.0's engine cells, %.0f um2" $channel $frozen_engine_area]

# Place the memory sandwich in the north-west
# The top row faces its pins south and the bottom row, mirrored, faces them north, so both
# pin edges open onto the channel. The memories block the vertical layers Metal2 and Metal4, so
# the sandwich leaves a passage at its west end and another between the two memories of each
# row, through which wires from the channel reach the filter band.
set top_y [row_floor [expr {$core_y1 - $macro_height}]]
set bottom_y [row_floor [expr {$top_y - $channel - $macro_height}]]
set west_x [expr {$core_x0 + $west_passage}]
set east_x [expr {$west_x + $macro_width + $middle_passage}]
place_macro -macro_name [$memory(tx0) getName] -location [list $west_x $top_y] -orientation R0 -exact
place_macro -macro_name [$memory(fb0) getName] -location [list $east_x $top_y] -orientation R0 -exact
place_macro -macro_name [$memory(tx1) getName] -location [list $west_x $bottom_y] -orientation MX -exact
place_macro -macro_name [$memory(fb1) getName] -location [list $east_x $bottom_y] -orientation MX -exact
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set margin [expr {round($halo * $units)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
}
set sandwich_x1 [expr {$east_x + $macro_width}]
set channel_y0 [expr {$bottom_y + $macro_height}]
set channel_y1 $top_y

# Keep the passages free of cells, so that their tracks serve the wires that pass
foreach y [list $bottom_y $top_y] {
    set y0 [expr {round(($y - $halo) * $units)}]
    set y1 [expr {round(($y + $macro_height + $halo) * $units)}]
    odb::dbBlockage_create $block [expr {round($core_x0 * $units)}] $y0 [expr {round($west_x * $units)}] $y1
    odb::dbBlockage_create $block [expr {round(($west_x + $macro_width) * $units)}] $y0 [expr {round($east_x * $units)}] $y1
}

# Cut the rows under the memories and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place one group of pins along an edge
# The pins of a group stand at a fixed pitch from a start, in the order given, and the
# side decides the layer and whether the start is an x or a y.
suppress_message PPL 70
proc place_pin_row {side names start pitch} {
    global die_width die_height pin_layer_horizontal pin_layer_vertical
    set at $start
    foreach name $names {
        switch $side {
            west { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $at] -force_to_die_boundary }
            east { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $at] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $at 0] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $at $die_height] -force_to_die_boundary }
        }
        set at [expr {$at + $pitch}]
    }
}

# List a bus's bits from bit 0 up
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Read the return-path pin order
set pin_order(south) {}
set pin_order(north) {}
set side ""
set file [open flow/peq/pin_order.cfg]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    switch -regexp -- $line {
        {^#S$} { set side south }
        {^#N$} { set side north }
        {^$|^# } {}
        default {
            if {$side eq ""} {
                error "pin_order.cfg: pin $line comes before #S or #N"
            }
            lappend pin_order($side) $line
        }
    }
}
close $file
if {[llength $pin_order(south)] != 97 || [llength $pin_order(north)] != 97} {
    error "pin_order.cfg: expected 97 pins on each edge, found [llength $pin_order(south)] south and [llength $pin_order(north)] north"
}

# Share the north edge east of the memories
# The return path takes the east end as its corridor, and APB and scan lie between it and the
# memories at two tracks a pin. The return path gets three tracks a bit where that leaves room,
# and two otherwise. The margins on either side of the APB pins are 10 um where the edge is
# long enough, and shrink to what is left, down to five tracks, where it is not.
set north_pins [concat scan_en test_mode [bus scan_in 9] [bus scan_out 9] \
    pclk presetn psel penable pwrite [bus paddr 12] [bus pwdata 32] [bus prdata 32] pready pslverr]
set corridor_x1 [expr {$core_x1 - 10 * 0.48}]
set north_room_x0 [expr {$sandwich_x1 + $halo}]
foreach return_pitch [list [expr {3 * 0.48}] [expr {2 * 0.48}]] {
    set corridor_x0 [expr {$corridor_x1 - 96 * $return_pitch}]
    set left_over [expr {$corridor_x0 - $north_room_x0 - [llength $north_pins] * 0.96}]
    set corridor_margin [expr {min(10.0, 0.48 * floor($left_over / 2.0 / 0.48))}]
    if {$corridor_margin >= 5 * 0.48} {
        break
    }
}
if {$corridor_margin < 5 * 0.48} {
    error [format "floorplan: %d north pins do not fit between the memories at x %.1f and the corridor at %.1f" \
        [llength $north_pins] $north_room_x0 $corridor_x0]
}
set north_x0 [expr {$north_room_x0 + $corridor_margin}]
set north_x1 [expr {$corridor_x0 - $corridor_margin}]
set north_pitch [expr {0.48 * floor(($north_x1 - $north_x0) / [llength $north_pins] / 0.48)}]
puts [format "Floorplan: return-path pitch %.2f um from x %.1f, APB and scan pitch %.2f um from x %.1f, margins %.2f um" \
    $return_pitch $corridor_x0 $north_pitch $north_x0 $corridor_margin]

# Place the return path at the east corridor
# Each bit enters on the south edge and leaves on the north edge at the same x.
place_pin_row south $pin_order(south) $corridor_x0 $return_pitch
place_pin_row north $pin_order(north) $corridor_x0 $return_pitch

# Place APB and scan on the north edge between the memories and the corridor
place_pin_row north $north_pins $north_x0 $north_pitch

# Place feedback on the west edge at the channel, and transmit in below the middle
set west_pitch [expr {6 * 0.42}]
set feedback [bus fb_in_data 48]
set feedback_y0 [expr {($channel_y0 + $channel_y1) / 2.0 - 23.5 * $west_pitch}]
place_pin_row west $feedback $feedback_y0 $west_pitch
set middle [expr {$die_height / 2.0}]
place_pin_row west {rst_n clk} [expr {$middle - $west_pitch}] $west_pitch
set transmit_in [concat [bus tx_in_data 40] tx_in_valid]
place_pin_row west $transmit_in [expr {$middle - 4.0 * $west_pitch - 41 * $west_pitch}] $west_pitch

# Place transmit out on the east edge, in the middle of the filter band
set band_y1 [expr {$bottom_y - $halo}]
set transmit_out [concat [bus tx_out_data 40] tx_out_valid]
place_pin_row east $transmit_out [expr {($core_y0 + $band_y1) / 2.0 - 20 * $west_pitch}] $west_pitch

# Fence cells into a box
# The placer closes a region to all cells outside its group, so only small units get one.
proc fence {name box instances} {
    global units
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
        $group addInst $inst
    }
    puts [format "Floorplan: %-16s %6d cells in (%.0f %.0f) (%.0f %.0f)" $name [llength $instances] $x0 $y0 $x1 $y1]
}

# Find the register behind a port
proc port_register {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {D Q}} {
            return [$iterm getInst]
        }
    }
    error "floorplan: port $port_name meets no register"
}

# Swap the flops for their scan twins
set swapped [swap_scan_flops $scan_twin [[$block findBTerm scan_en] getNet]]
puts "Floorplan: $swapped flops swapped for scan flops"

# Hold the pass-through stages at the corridor's ends
# Stage 1 takes the south pins and stage 2 drives the north pins, so each stage holds a strip at
# its own end of the corridor and only the wires between the stages run the height of the die.
# The other units find their places from the pins and memories alone.
# Each strip is as tall as the stage's flops need at half density.
set stage_in {}
set stage_out {}
set stage_area 0.0
foreach port $pin_order(south) {
    set inst [port_register $port]
    lappend stage_in $inst
    set stage_area [expr {$stage_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($units * $units)}]
}
foreach port $pin_order(north) {
    lappend stage_out [port_register $port]
}
set strip_width [expr {$core_x1 - $corridor_x0 + $corridor_margin}]
set strip_height [expr {$row_height * ceil($stage_area / 0.5 / $strip_width / $row_height)}]
fence passthrough_in [list [expr {$corridor_x0 - $corridor_margin}] $core_y0 \
    $core_x1 [expr {$core_y0 + $strip_height}]] $stage_in
fence passthrough_out [list [expr {$corridor_x0 - $corridor_margin}] [expr {$core_y1 - $strip_height}] \
    $core_x1 $core_y1] $stage_out

# Hold each memory's read registers at its pin edge
# The read data leaves the macro about 5.3 ns after the clock, so the registers that take it
# stand in a strip of two rows just past the halo on the pin side.
foreach role {tx0 fb0 tx1 fb1} {
    set inst $memory($role)
    set readers {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend readers [$load getInst]
            }
        }
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($units)}]
    set x1 [expr {[$box xMax] / double($units)}]
    if {[$inst getOrient] eq "R0"} {
        set y1 [row_floor [expr {[$box yMin] / double($units) - $halo}]]
        set y0 [expr {$y1 - 2 * $row_height}]
    } else {
        set y0 [expr {[row_floor [expr {[$box yMax] / double($units) + $halo}]] + $row_height}]
        set y1 [expr {$y0 + 2 * $row_height}]
    }
    fence read_$role [list $x0 $y0 $x1 $y1] $readers
    if {[$inst getOrient] eq "R0"} {
        set channel_y1 $y0
    } else {
        set channel_y0 $y1
    }
}

# Give the glue cells of the top level a unit
# Synthesis leaves some logic outside every unit, the read select of the memory pairs among it.
# A cell outside the channel's group may not stand in the channel, so these cells settled south
# of the lower memory row, and their wires ran round its ends. Each takes the unit of more than
# half of its neighbours, over a few passes since glue cells also drive one another, and is
# left free otherwise, as is the gate that zeroes a transmit sample for both the filter and the
# capture. Nets of more than 16 pins, such as the clock, reset and scan enable, cast no vote.
proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+[0-9]*)\.} $name -> unit]} {
        return $unit
    }
    return ""
}
set glue {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [unit_of [$inst getName]] eq ""} {
        dict set glue [$inst getName] ""
    }
}
for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    dict for {name unit} $glue {
        set votes {}
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                set other_unit [unit_of $other_name]
                if {$other_unit eq "" && [dict exists $glue $other_name]} {
                    set other_unit [dict get $glue $other_name]
                }
                if {$other_name ne $name && $other_unit ne ""} {
                    dict incr votes $other_unit
                }
            }
        }
        set best ""
        set total [tcl::mathop::+ 0 {*}[dict values $votes]]
        dict for {candidate count} $votes {
            if {2 * $count > $total} {
                set best $candidate
            }
        }
        if {$best ne $unit} {
            dict set glue $name $best
            incr changed
        }
    }
    if {$changed == 0} {
        break
    }
}
set glue_units {}
dict for {name unit} $glue {
    dict incr glue_units [expr {$unit eq "" ? "none" : $unit}]
}
puts "Floorplan: [dict size $glue] glue cells by unit: $glue_units"

# Hold the engines in the channel during global placement
# The memory rows block Metal1 to Metal4, so a wire from the channel to the filter band has to
# run round a row's end. The placer does not see that and spreads the engines into the band
# unless they are fenced. The fence lies between the read strips and is dropped after global
# placement, so that the clock tree and the repairs can place their buffers anywhere.
set channel_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $glue $name]} {
        set name [dict get $glue $name].
    }
    if {[regexp $engine_pattern $name] && [$inst getGroup] eq "NULL"} {
        lappend channel_cells $inst
    }
}
fence channel [list $core_x0 $channel_y0 $sandwich_x1 $channel_y1] $channel_cells

# Hold the register file and the bridge under the APB pins the same way
# They talk to the engines across the channel's open east end, and would else settle in the
# filter band, on the far side of the lower memory row.
set register_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $glue $name]} {
        set name [dict get $glue $name].
    }
    if {[regexp {^(u_regs|u_apb_bridge)\.} $name] && [$inst getGroup] eq "NULL"} {
        lappend register_cells $inst
    }
}
fence registers [list [expr {$sandwich_x1 + $halo}] $channel_y0 [expr {$corridor_x0 - $corridor_margin}] $core_y1] $register_cells

# Hold the filter in the band the same way
# The phase strip next to the lower memory row otherwise spills round the row's ends into the
# channel, and the clock branches of its coefficient banks then reach round the row.
set filter_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $glue $name]} {
        set name [dict get $glue $name].
    }
    if {[string match u_fir.* $name] && [$inst getGroup] eq "NULL"} {
        lappend filter_cells $inst
    }
}
fence filter [list $core_x0 $core_y0 [expr {$corridor_x0 - $corridor_margin}] $band_y1] $filter_cells

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
