# Hanoi-PEQ block settings

set design peq_top
set threads 8

# Kit views
# The views come from the flow platform of the kit, which sign-off reads too, so that the vias
# and cells of the database are those of its technology LEF.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/lef/sg13g2_tech.lef
set cell_lef $kit/lef/sg13g2_stdcell.lef
set cell_lib(slow) $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ) $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set wire_values $kit/setRC.tcl

# Memory masters by role
set memory_master(tx) RM_IHPSG13_1P_256x48_c2_bm_bist
set memory_master(fb) RM_IHPSG13_1P_256x48_c2_bm_bist
source flow/lib/memories.tcl

# Cells that no step may choose
# The clock gates stay where the RTL instantiates them, and the second flop drive and the latches are not used.
set dont_use_cells {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_dlhq_1
    sg13g2_dlhr_1
    sg13g2_dlhrq_1
    sg13g2_dllr_1
    sg13g2_dllrq_1
    sg13g2_ebufn_*
    sg13g2_einvn_*
}

# Cells that synthesis alone may not choose
# Scan flops come in by swap after the floorplan, and delay cells only for hold repair.
set synthesis_dont_use_cells {
    sg13g2_sdfrbp*
    sg13g2_dlygate*
}

# Scan twins of the synthesized flops
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}

# Layers
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set site CoreSite

# Utilization and outline
# The outline is sized from release 3.0's final layout, whose standard cells, spares included,
# covered 496,561 um2 where its floorplan counted 447,037 um2 with scan (flow run 49), so
# the tree, the repairs and the spares added 11.1%. The engines in the channel grew from
# 200,972 to 232,229 um2. The rows and sites that this gives on the 3.0 netlist are fixed
# for the releases that follow, so that a change of the RTL keeps the pins in place.
set target_utilization 0.53
set aspect_ratio 1.5
set measured_floorplan_area 447037.0
set measured_placed_area 496561.0
set measured_engine_area 200972.0
set measured_channel_area 232229.0
set frozen_rows 261
set frozen_sites 3112
# The channel between the memory rows is sized from the engines' cell area of release 4.0's
# netlist (the release 3.0 RTL), held here so that later RTL keeps the 4.0 floorplan.
set frozen_engine_area 200972.0

# Part of the die that holds the memories, as shares of its width and height
set memory_region {0.0 0.4 0.85 1.0}
set memory_region_name north-west

# Placement
# Repair under plain timing adds about 4% to the placed area, so global placement packs the
# cells to 75% where they stand, which shortens the wires and their switching power. At 85%
# global routing overflowed near the channel.
set placement_density 0.75

# Global routing
# Share of each layer's tracks that global routing leaves to the detailed router. The corridor
# report counts with the same shares.
set routing_adjustment {Metal2 0.30 Metal3 0.30 Metal4 0.15 Metal5 0.15}

# Spare cells
# Each group holds a scan flop, a second one where it serves 100 registers or more, and the
# gates that small fixes take most, every input tied. Groups are placed so that every
# register lies within 90 um of one at global placement, which leaves 5 um of the 95 um reach
# for the moves of legalization and repair, and a tie cell takes at most the kit's fanout
# limit of 8 inputs. The specification's spare cells give the reasons.
set spare_flop sg13g2_sdfrbpq_1
set spare_logic {
    sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a22oi_1 sg13g2_a21oi_1 sg13g2_o21ai_1
    sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_buf_4
}
set spare_second_flop 100
set spare_reach 95.0
set spare_aim 90.0
# The design description may give a nearer aim ("spare_aim_um") where legalization moves the
# groups and registers of its layout further than the 5 um that 90 um leaves.
if {[info exists ::env(PEQ_SPARE_AIM)] && $::env(PEQ_SPARE_AIM) ne ""} {
    set spare_aim $::env(PEQ_SPARE_AIM)
    if {![string is double -strict $spare_aim] || $spare_aim <= 0 || $spare_aim > $spare_reach} {
        error "setup: the spare aim $spare_aim is not a distance within the reach of $spare_reach um"
    }
}
set spare_pitches {200 190 180 170 160 150 140}
set spare_clearance 15.0
set spare_tie_loads 8

# Port loading
# The design description may name, under its flow settings, the port loading "cells_at_pins",
# which the build passes on: each signal port's first or last cell then stands at its pin, and
# each clock port drives its tree's root there (flow/lib/ports.tcl). Without it the ports are
# buffered where placement puts their loads, as in release 5.0.
set port_loading none
if {[info exists ::env(PEQ_PORT_LOADING)] && $::env(PEQ_PORT_LOADING) ne ""} {
    set port_loading $::env(PEQ_PORT_LOADING)
}
if {$port_loading ni {none cells_at_pins}} {
    error "setup: port loading $port_loading is not none or cells_at_pins"
}

# Cells at the pins by port group
# The design description may give, under its flow settings, the cell at the pin of each port
# group ("port_cells": a port or bus name, or "input", "output" or "clock" for every other port
# of that kind) and the width of a column along the core's west edge that is opened in the west
# passage for the pin cells alone ("port_column_um"). Without them a design sets its own
# cells, and the passage stays closed, as in release 6.0 of peq14.
set port_group_cell {}
if {[info exists ::env(PEQ_PORT_CELLS)] && $::env(PEQ_PORT_CELLS) ne ""} {
    set port_group_cell $::env(PEQ_PORT_CELLS)
    if {[llength $port_group_cell] % 2} {
        error "setup: port cells '$port_group_cell' are not pairs of a port group and a cell"
    }
    foreach {port_group_name port_group_master} $port_group_cell {
        if {![string match sg13g2_buf_* $port_group_master]} {
            error "setup: the cell $port_group_master of $port_group_name is not a buffer"
        }
    }
    foreach {port_kind port_setting} {input port_input_cell output port_output_cell clock port_clock_cell} {
        if {![dict exists $port_group_cell $port_kind]} {
            error "setup: the port cells give no cell for every other $port_kind"
        }
        set $port_setting [dict get $port_group_cell $port_kind]
    }
    set port_reach 20.0
}
set port_column 0.0
if {[info exists ::env(PEQ_PORT_COLUMN)] && $::env(PEQ_PORT_COLUMN) ne ""} {
    set port_column $::env(PEQ_PORT_COLUMN)
    if {![string is double -strict $port_column] || $port_column < 0} {
        error "setup: the port column $port_column is not a width in um"
    }
}

# Clock trunk and memory advance
# The design description may give the width of the wire from the clk root at its pin to the
# tree ("clock_trunk_width_um"), which then routes at that width with the tree's own doubled
# spacing, and may let the clock stage trim the memory advance up as well as down
# ("memory_advance_trim": "both"). Unset, the trunk takes the tree's rule and the advance is
# only trimmed down, as in release 6.0 of peq14.
set clock_trunk_width 0.0
if {[info exists ::env(PEQ_CLOCK_TRUNK_WIDTH)] && $::env(PEQ_CLOCK_TRUNK_WIDTH) ne ""} {
    set clock_trunk_width $::env(PEQ_CLOCK_TRUNK_WIDTH)
    if {![string is double -strict $clock_trunk_width] || $clock_trunk_width < 0} {
        error "setup: the clock trunk width $clock_trunk_width is not a width in um"
    }
}
set memory_advance_trim down
if {[info exists ::env(PEQ_ADVANCE_TRIM)] && $::env(PEQ_ADVANCE_TRIM) ne ""} {
    set memory_advance_trim $::env(PEQ_ADVANCE_TRIM)
}
if {$memory_advance_trim ni {down both}} {
    error "setup: the memory advance trim $memory_advance_trim is not down or both"
}
