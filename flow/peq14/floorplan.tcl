# Hanoi-PEQ-14 floorplan

set stage_input 1_synth/peq14_top.v
source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "Floorplan: arrangement $arrangement"

# Sum the cell area as it will stand after the scan swap
# The engines and the register file size the channel, the bridge sizes the north band, and the
# filter must fit its band.
set engine_pattern {^(u_capture|u_delay_est|u_lms|u_sequencer|u_sram_(tx|fb)[01]|u_regs)\.}
set bridge_pattern {^u_apb_bridge\.}
set filter_pattern {^u_fir\.}
lassign [sum_cell_area $scan_twin [list engine $engine_pattern bridge $bridge_pattern filter $filter_pattern]] \
    macros macro_area cell_area parts

# Size the core for the target utilization
# The cells are expected to grow as much as release 5.0's did from its floorplan to its final
# layout, so that the finished layout, not the netlist, lands on the target.
set growth [expr {$measured_placed_area / $measured_floorplan_area - 1.0}]
set planned_area [expr {$cell_area * (1.0 + $growth) + $macro_area}]
set core_target [expr {$planned_area / $target_utilization}]

# Derive a 3:2 die around it in whole rows and sites
set row_height 3.78
set site_width 0.48
set margin_y [expr {3 * $row_height}]
set margin_x [expr {21 * $site_width}]
lassign [derive_outline $core_target $aspect_ratio $margin_x $margin_y $row_height $site_width] rows sites

# Keep the outline of the RTL freeze
# The derivation above still runs, so that a netlist which would want another outline shows it.
puts [format "Floorplan: the netlist asks for %d rows of %d sites, the fixed outline has %d of %d" \
    $rows $sites $frozen_rows $frozen_sites]
set rows $frozen_rows
set sites $frozen_sites
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]

# Read a ceiling of the sign-off limits
proc goal_limit {path figure} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp "figure = \"$figure\"\\s*\n\\s*max = (\[0-9.\]+)" $text -> limit]} {
        error "floorplan: no ceiling for $figure in $path"
    }
    return $limit
}

# Print the outline beside the ceilings
# The cell ceiling holds for the final layout, so the planned cell area, grown as release 5.0
# grew, stands beside it.
set die_area [expr {$die_width * $die_height}]
set planned_cells [expr {$cell_area * (1.0 + $growth)}]
set die_ceiling [goal_limit $limits_file die_area_um2]
set cell_ceiling [goal_limit $limits_file cell_area_um2]
puts [format "Floorplan: cells %.0f um2 (with scan), planned %.0f um2 with %.1f%% growth and %.0f um2 of macros" \
    $cell_area $planned_area [expr {100.0 * $growth}] $macro_area]
puts [format "Floorplan: core %.2f x %.2f um (%d rows of %d sites), die %.2f x %.2f um, ratio %.4f" \
    $core_width $core_height $rows $sites $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Floorplan: die %.0f um2 against the ceiling of %.0f um2 (%s), planned cells %.0f um2 against %.0f um2 (%s)" \
    $die_area $die_ceiling [expr {$die_area <= $die_ceiling ? "within" : "over"}] \
    $planned_cells $cell_ceiling [expr {$planned_cells <= $cell_ceiling ? "within" : "over"}]]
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
set transmit_width [expr {max($width(tx0), $width(tx1))}]
set feedback_width [expr {max($width(fb0), $width(fb1))}]
set macro_height [tcl::mathfunc::max $height(tx0) $height(fb0) $height(tx1) $height(fb1)]
puts [format "Floorplan: transmit memories %.2f x %.2f um, feedback memories %.2f x %.2f um" \
    $width(tx0) $height(tx0) $width(fb0) $height(fb0)]

# Lay out the row across the core
# Each memory row holds a transmit memory in the west and a feedback memory in the east, as in
# release 5.0. The return path takes 96 pitches of two tracks, 10 sites clear of the core's
# east edge or centred in its passage, with 7.2 um of margin on either side. A passage narrower
# than 20 um would leave no room for the wires round a row's end, so the arrangement stops there.
set halo 10.0
set return_pitch 0.96
set corridor_margin 7.2
set corridor_width [expr {96 * $return_pitch}]
set minimum_passage 20.0
proc snap_site {length} {
    expr {0.48 * floor($length / 0.48 + 1e-6)}
}
switch $arrangement {
    east_corridor - edge_rows {
        set corridor_x1 [expr {$core_x1 - 10 * 0.48}]
        set corridor_x0 [expr {$corridor_x1 - $corridor_width}]
        set middle_passage 40.0
        set row_width [expr {$transmit_width + $middle_passage + $feedback_width}]
        set west_passage [snap_site [expr {$corridor_x0 - $corridor_margin - $halo - $row_width - $core_x0}]]
        set east_passage [expr {$corridor_x0 - $corridor_margin - $core_x0 - $west_passage - $row_width}]
    }
    middle_corridor {
        set middle_passage [expr {$corridor_width + 2.0 * $corridor_margin + 2.0 * $halo}]
        set row_width [expr {$transmit_width + $middle_passage + $feedback_width}]
        set east_passage $halo
        set west_passage [snap_site [expr {$core_width - $row_width - $east_passage}]]
        set east_passage [expr {$core_width - $row_width - $west_passage}]
        set corridor_x0 [expr {$core_x0 + $west_passage + $transmit_width + $halo + $corridor_margin}]
        set corridor_x1 [expr {$corridor_x0 + $corridor_width}]
    }
}
puts [format "Floorplan: passages of %.2f um west, %.2f um between the memories and %.2f um east of the rows" \
    $west_passage $middle_passage $east_passage]
if {$west_passage < $minimum_passage || $east_passage < $halo} {
    error [format "floorplan: the rows of %.2f um and the return path of %.2f um do not fit a core of %.2f um in $arrangement" \
        $row_width $corridor_width $core_width]
}
set west_x [expr {$core_x0 + $west_passage}]
set east_x [expr {$west_x + $transmit_width + $middle_passage}]
set sandwich_x1 [expr {$east_x + $feedback_width}]

# Size the north band for the bridge
# The bridge sits under the APB pins and reaches the register file in the channel through the
# passage below the pins, the middle passage when the return path runs east, and the west
# passage when it runs through the middle. The register file stands with the engines in the
# channel, since with it in the band 1,072 nets had to pass the upper memory row, where its
# passages hold 494 tracks (global route of the first east_corridor trial). The band spans the
# core west of the corridor and is as tall as the bridge needs at half density once grown, and
# at least eight rows.
set bridge_density 0.5
set bridge_x0 $core_x0
set bridge_x1 [expr {$corridor_x0 - $corridor_margin}]
set bridge_area [expr {[dict get $parts bridge] * (1.0 + $growth)}]
set band_height [expr {$row_height * max(8, ceil($bridge_area / $bridge_density / ($bridge_x1 - $bridge_x0) / $row_height))}]
set band_y0 [expr {$core_y1 - $band_height}]
puts [format "Floorplan: bridge %.0f um2, %.0f um2 once grown, in a band of %.1f x %.1f um" \
    [dict get $parts bridge] $bridge_area [expr {$bridge_x1 - $bridge_x0}] $band_height]

# Size the channel between the memory rows
# Capture, estimator, LMS and the register file sit between the pin edges of the two rows at
# release 5.0's channel density, once they have grown as much as release 5.0's engines did.
# With the rows on the core's edges the channel takes all the height between them, and the
# filter shares it.
set channel_density 0.57
set minimum_channel 80.0
set engine_growth [expr {$measured_channel_area / $measured_engine_area}]
set top_y [row_floor [expr {$band_y0 - $halo - $macro_height}]]
if {$arrangement eq "edge_rows"} {
    set bottom_y $core_y0
    set channel [expr {$top_y - $bottom_y - $macro_height}]
} else {
    set channel [expr {max($minimum_channel, [dict get $parts engine] * $engine_growth / $channel_density / $row_width + 2.0 * $halo)}]
    set bottom_y [row_floor [expr {$top_y - $channel - $macro_height}]]
}
puts [format "Floorplan: engine and register cells %.0f um2, %.0f um2 once grown, channel %.1f um" \
    [dict get $parts engine] [expr {[dict get $parts engine] * $engine_growth}] $channel]

# Place the memory rows
# The top row stands under the north band and faces its pins south. The bottom row, mirrored,
# faces them north, so both pin edges open onto the channel.
place_macro -macro_name [$memory(tx0) getName] -location [list $west_x $top_y] -orientation R0 -exact
place_macro -macro_name [$memory(fb0) getName] -location [list $east_x $top_y] -orientation R0 -exact
place_macro -macro_name [$memory(tx1) getName] -location [list $west_x $bottom_y] -orientation MX -exact
place_macro -macro_name [$memory(fb1) getName] -location [list $east_x $bottom_y] -orientation MX -exact
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set margin [expr {round($halo * $units)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
}

# Check that the filter fits its band
# Release 5.0 filled its band to 39%, and the filter must stay below 60% here. With the rows on
# the core's edges the filter shares the channel with the engines, and both are counted.
set filter_area [expr {[dict get $parts filter] * (1.0 + $growth)}]
if {$arrangement eq "edge_rows"} {
    set filter_y0 [expr {$bottom_y + $macro_height + $halo}]
    set filter_y1 [expr {$top_y - $halo}]
    set filter_share [expr {($filter_area + [dict get $parts engine] * $engine_growth) / (($filter_y1 - $filter_y0) * $core_width)}]
} else {
    set filter_y0 $core_y0
    set filter_y1 [expr {$bottom_y - $halo}]
    set filter_share [expr {$filter_area / (($filter_y1 - $filter_y0) * $core_width)}]
}
set band_y1 $filter_y1
puts [format "Floorplan: filter %.0f um2 once grown in a band of %.1f um, %.0f%% of it" \
    $filter_area [expr {$filter_y1 - $filter_y0}] [expr {100.0 * $filter_share}]]
if {$filter_share > 0.6} {
    error [format "floorplan: the filter would fill %.0f%% of its band" [expr {100.0 * $filter_share}]]
}

# Keep the passages free of cells, so that their tracks serve the wires that pass
# Where the corridor runs through the middle, stage 2 of the pass-through stands in its
# passage beside the upper row, and the band east of it holds no cells, since cells there
# reach the channel only round the feedback memory.
proc block_box {x0 y0 x1 y1} {
    global units block
    odb::dbBlockage_create $block [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
}
foreach y [list $bottom_y $top_y] {
    set y0 [expr {$y - $halo}]
    set y1 [expr {$y + $macro_height + $halo}]
    block_box $core_x0 $y0 $west_x $y1
    if {$arrangement ne "middle_corridor" || $y == $bottom_y} {
        block_box [expr {$west_x + $transmit_width}] $y0 $east_x $y1
    }
    if {$arrangement eq "middle_corridor"} {
        block_box $sandwich_x1 $y0 $core_x1 $y1
    }
}

# Cut the rows under the memories and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Read the return-path pin order
suppress_message PPL 70
array set pin_order [read_pin_order $flow_folder/pin_order.cfg]

# Place the return path in its corridor
# Each bit enters on the south edge and leaves on the north edge at the same x.
place_pin_row south $pin_order(south) $corridor_x0 $return_pitch
place_pin_row north $pin_order(north) $corridor_x0 $return_pitch

# Place APB and scan on the north edge above the bridge's passage
# The pins are centred on the middle passage, or start over the west passage where the corridor
# takes the middle one.
set north_pins [concat scan_en test_mode [bus scan_in 9] [bus scan_out 9] \
    pclk presetn psel penable pwrite [bus paddr 12] [bus pwdata 32] [bus prdata 32] pready pslverr]
set north_pitch 0.96
set north_span [expr {[llength $north_pins] * $north_pitch}]
switch $arrangement {
    east_corridor - edge_rows {
        set north_x0 [snap_site [expr {$west_x + $transmit_width + $middle_passage / 2.0 - $north_span / 2.0}]]
    }
    middle_corridor {
        set north_x0 [snap_site [expr {max($core_x0, $core_x0 + $west_passage / 2.0 - $north_span / 2.0)}]]
    }
}
set north_x1 [expr {$north_x0 + ([llength $north_pins] - 1) * $north_pitch}]
if {$north_x0 < $bridge_x0 || $north_x1 > $corridor_x0 - $corridor_margin} {
    error [format "floorplan: %d north pins do not fit between x %.1f and the corridor at %.1f" \
        [llength $north_pins] $bridge_x0 $corridor_x0]
}
place_pin_row north $north_pins $north_x0 $north_pitch
puts [format "Floorplan: return path at %.2f um from x %.1f to %.1f, APB and scan at %.2f um from x %.1f to %.1f" \
    $return_pitch $corridor_x0 [expr {$corridor_x0 + $corridor_width}] $north_pitch $north_x0 $north_x1]

# Place feedback on the west edge at the channel, and transmit in below the middle
# The feedback pins are centred on the channel but start no lower than two pitches above clk,
# which keeps release 5.0's order on the edge, and they must end below the top memory row.
set west_pitch [expr {6 * 0.42}]
set feedback_bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {fb_in_data\[*\]}]]
set feedback [bus fb_in_data $feedback_bits]
set channel_middle [expr {($bottom_y + $macro_height + $top_y) / 2.0}]
set middle [expr {$die_height / 2.0}]
set feedback_y0 [expr {max($channel_middle - ($feedback_bits - 1) / 2.0 * $west_pitch, $middle + 2.0 * $west_pitch)}]
set feedback_y1 [expr {$feedback_y0 + ($feedback_bits - 1) * $west_pitch}]
if {$feedback_y1 > $top_y - $halo} {
    error [format "floorplan: the feedback pins from y %.1f to %.1f reach the top memory row at %.1f" \
        $feedback_y0 $feedback_y1 $top_y]
}
place_pin_row west $feedback $feedback_y0 $west_pitch
place_pin_row west {rst_n clk} [expr {$middle - $west_pitch}] $west_pitch
set transmit_in [concat [bus tx_in_data 40] tx_in_valid]
place_pin_row west $transmit_in [expr {$middle - 4.0 * $west_pitch - 41 * $west_pitch}] $west_pitch

# Place transmit out on the east edge, in the middle of the filter band
set transmit_out [concat [bus tx_out_data 40] tx_out_valid]
place_pin_row east $transmit_out [expr {($filter_y0 + $filter_y1) / 2.0 - 20 * $west_pitch}] $west_pitch

# Swap the flops for their scan twins
set swapped [swap_scan_flops $scan_twin [[$block findBTerm scan_en] getNet]]
puts "Floorplan: $swapped flops swapped for scan flops"

# Hold the pass-through stages at the corridor's ends
# Stage 1 takes the south pins and stage 2 drives the north pins, so each stage holds a strip at
# its own end of the corridor and only the wires between the stages run the height of the die.
# Each strip is as tall as the stage's flops need at half density.
set stage_in [lmap port $pin_order(south) { port_register $port }]
set stage_out [lmap port $pin_order(north) { port_register $port }]
set stage_area [cells_area $stage_in]
set strip_x0 [expr {$corridor_x0 - $corridor_margin}]
set strip_x1 [expr {$arrangement eq "middle_corridor" ? $corridor_x1 + $corridor_margin : $core_x1}]
set strip_height [expr {$row_height * ceil($stage_area / 0.5 / ($strip_x1 - $strip_x0) / $row_height)}]
fence passthrough_in [list $strip_x0 $core_y0 $strip_x1 [expr {$core_y0 + $strip_height}]] $stage_in
fence passthrough_out [list $strip_x0 [expr {$core_y1 - $strip_height}] $strip_x1 $core_y1] $stage_out
if {$arrangement eq "middle_corridor"} {
    block_box $strip_x1 $band_y0 $core_x1 $core_y1
}

# Hold each memory's read registers at its pin edge
# The channel lies between the strips of the two rows.
set strips [fence_read_strips [list tx0 $memory(tx0) fb0 $memory(fb0) tx1 $memory(tx1) fb1 $memory(fb1)] $halo]
set channel_y1 [lindex [dict get $strips tx0] 1]
set channel_y0 [lindex [dict get $strips tx1] 3]

# Give the glue cells of the top level a unit
set glue [glue_units]

# Hold the engines and the register file in the channel during global placement
# The memory rows block Metal1 to Metal4, and the placer would spread the engines into the
# bands round the rows' ends. The fences that steer global placement are dropped after it. With
# the rows on the core's edges no row stands between the engines and the filter, and neither
# is fenced.
if {$arrangement ne "edge_rows"} {
    fence channel [list $core_x0 $channel_y0 $sandwich_x1 $channel_y1] [unit_cells $engine_pattern $glue]
}

# Hold the bridge in the north band under the APB pins
fence bridge [list $bridge_x0 $band_y0 $bridge_x1 $core_y1] [unit_cells $bridge_pattern $glue]

# Hold the filter in the band south of the memories
# A fence is closed to every other cell, so the band keeps the corridor and 20 um along the
# core's east edge open for the port buffers. Where the corridor runs through the middle, the
# filter takes a box on each side of it. With the rows on the core's edges the filter is not
# fenced.
switch $arrangement {
    east_corridor {
        fence filter [list $core_x0 $core_y0 $strip_x0 $band_y1] [unit_cells $filter_pattern $glue]
    }
    middle_corridor {
        fence filter [list [list $core_x0 $core_y0 $strip_x0 $band_y1] [list $strip_x1 $core_y0 [expr {$core_x1 - 20.0}] $band_y1]] \
            [unit_cells $filter_pattern $glue]
    }
}

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
