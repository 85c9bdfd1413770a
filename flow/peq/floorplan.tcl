# Hanoi-PEQ floorplan

set stage_input 1_synth/peq_top.v
source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sum the cell area as it will stand after the scan swap
# The engines that work on the memories, and the memories' edge registers, are counted apart
# to size the channel.
set engine_pattern {^(u_capture|u_delay_est|u_lms|u_sequencer|u_sram_(tx|fb)[01])\.}
lassign [sum_cell_area $scan_twin [list engine $engine_pattern]] macros macro_area cell_area parts
set engine_area [dict get $parts engine]

# Size the core for the target utilization
# The cells are expected to grow as much as release 3.0's did from its floorplan to its
# final layout, so that the finished layout, not the netlist, lands on the target.
set growth [expr {$measured_placed_area / $measured_floorplan_area - 1.0}]
set planned_area [expr {$cell_area * (1.0 + $growth) + $macro_area}]
set core_target [expr {$planned_area / $target_utilization}]

# Derive a 3:2 die around it in whole rows and sites
set row_height 3.78
set site_width 0.48
set margin_y [expr {3 * $row_height}]
set margin_x [expr {21 * $site_width}]
lassign [derive_outline $core_target $aspect_ratio $margin_x $margin_y $row_height $site_width] rows sites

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

# Find the four memories by name and measure each
array set memory [find_memories $macros]
foreach role {tx0 fb0 tx1 fb1} {
    lassign [master_size [$memory($role) getMaster]] width($role) height($role)
}
set macro_height [tcl::mathfunc::max $height(tx0) $height(fb0) $height(tx1) $height(fb1)]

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
set sandwich_width [expr {max($width(tx0) + $width(fb0), $width(tx1) + $width(fb1)) + $middle_passage}]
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
set east_x [expr {$west_x + max($width(tx0), $width(tx1)) + $middle_passage}]
place_macro -macro_name [$memory(tx0) getName] -location [list $west_x $top_y] -orientation R0 -exact
place_macro -macro_name [$memory(fb0) getName] -location [list $east_x $top_y] -orientation R0 -exact
place_macro -macro_name [$memory(tx1) getName] -location [list $west_x $bottom_y] -orientation MX -exact
place_macro -macro_name [$memory(fb1) getName] -location [list $east_x $bottom_y] -orientation MX -exact
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set margin [expr {round($halo * $units)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
}
set sandwich_x1 [expr {$east_x + max($width(fb0), $width(fb1))}]
set channel_y0 [expr {$bottom_y + $macro_height}]
set channel_y1 $top_y

# Keep the passages free of cells, so that their tracks serve the wires that pass
foreach y [list $bottom_y $top_y] {
    set y0 [expr {round(($y - $halo) * $units)}]
    set y1 [expr {round(($y + $macro_height + $halo) * $units)}]
    odb::dbBlockage_create $block [expr {round($core_x0 * $units)}] $y0 [expr {round($west_x * $units)}] $y1
    odb::dbBlockage_create $block [expr {round(($west_x + max($width(tx0), $width(tx1))) * $units)}] $y0 [expr {round($east_x * $units)}] $y1
}

# Cut the rows under the memories and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Read the return-path pin order
suppress_message PPL 70
array set pin_order [read_pin_order $flow_folder/pin_order.cfg]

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

# Swap the flops for their scan twins
set swapped [swap_scan_flops $scan_twin [[$block findBTerm scan_en] getNet]]
puts "Floorplan: $swapped flops swapped for scan flops"

# Hold the pass-through stages at the corridor's ends
# Stage 1 takes the south pins and stage 2 drives the north pins, so each stage holds a strip at
# its own end of the corridor and only the wires between the stages run the height of the die.
# The other units find their places from the pins and memories alone.
# Each strip is as tall as the stage's flops need at half density.
set stage_in [lmap port $pin_order(south) { port_register $port }]
set stage_out [lmap port $pin_order(north) { port_register $port }]
set stage_area [cells_area $stage_in]
set strip_width [expr {$core_x1 - $corridor_x0 + $corridor_margin}]
set strip_height [expr {$row_height * ceil($stage_area / 0.5 / $strip_width / $row_height)}]
fence passthrough_in [list [expr {$corridor_x0 - $corridor_margin}] $core_y0 \
    $core_x1 [expr {$core_y0 + $strip_height}]] $stage_in
fence passthrough_out [list [expr {$corridor_x0 - $corridor_margin}] [expr {$core_y1 - $strip_height}] \
    $core_x1 $core_y1] $stage_out

# Hold each memory's read registers at its pin edge
# The channel lies between the strips of the two rows.
set strips [fence_read_strips [list tx0 $memory(tx0) fb0 $memory(fb0) tx1 $memory(tx1) fb1 $memory(fb1)] $halo]
set channel_y1 [lindex [dict get $strips tx0] 1]
set channel_y0 [lindex [dict get $strips tx1] 3]

# Give the glue cells of the top level a unit
set glue [glue_units]

# Hold the engines in the channel during global placement
# The memory rows block Metal1 to Metal4, so a wire from the channel to the filter band has to
# run round a row's end. The placer does not see that and spreads the engines into the band
# unless they are fenced. The fence lies between the read strips and is dropped after global
# placement, so that the clock tree and the repairs can place their buffers anywhere.
set channel_cells [unit_cells $engine_pattern $glue]
fence channel [list $core_x0 $channel_y0 $sandwich_x1 $channel_y1] $channel_cells

# Hold the register file and the bridge under the APB pins the same way
# They talk to the engines across the channel's open east end, and would else settle in the
# filter band, on the far side of the lower memory row.
set register_cells [unit_cells {^(u_regs|u_apb_bridge)\.} $glue]
fence registers [list [expr {$sandwich_x1 + $halo}] $channel_y0 [expr {$corridor_x0 - $corridor_margin}] $core_y1] $register_cells

# Hold the filter in the band the same way
# The phase strip next to the lower memory row otherwise spills round the row's ends into the
# channel, and the clock branches of its coefficient banks then reach round the row.
set filter_cells [unit_cells {^u_fir\.} $glue]
fence filter [list $core_x0 $core_y0 [expr {$corridor_x0 - $corridor_margin}] $band_y1] $filter_cells

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
