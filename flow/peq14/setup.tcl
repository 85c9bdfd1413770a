# Hanoi-PEQ-14 block settings

# Share the kit, the cells and the stage settings of peq
source flow/peq/setup.tcl
set design peq14_top

# Memory masters by role
set memory_master(fb) RM_IHPSG13_1P_256x64_c2_bm_bist
source flow/lib/memories.tcl

# Utilization and outline
# The outline is sized from this netlist until the RTL freeze. The cells are expected to grow
# as much as release 5.0's did: its floorplan counted 448,799 um2 with scan, and its final
# layout 499,987 um2 of standard cells with the spares (flow run 59). The engines grew from
# 202,834 um2 to the 234,566 um2 that stood between the memory rows.
unset frozen_rows frozen_sites frozen_engine_area
set measured_floorplan_area 448799.0
set measured_placed_area 499987.0
set measured_engine_area 202834.0
set measured_channel_area 234566.0
set limits_file signoff/peq14.limits.toml
# The rows and sites that this gives on the netlist of the RTL freeze (commit 4440401) are
# fixed, so that a later change of the RTL keeps the pins and memories in place.
set frozen_rows 272
set frozen_sites 3242

# Arrangement of the memories
# Each keeps two memory rows, transmit memory west of feedback memory, whose pin edges face the
# engines, with a band along the north edge for the bridge and the APB and scan pins.
# east_corridor keeps release 5.0's sandwich with the filter band south of it and runs the
# return path east of the memories. middle_corridor runs the return path through the passage
# between the transmit and the feedback memory of each row. edge_rows puts the rows on the
# north and south edges of the core, with the engines and the filter between them, and the
# return path east.
set arrangement edge_rows
if {[info exists ::env(FLOORPLAN_ARRANGEMENT)] && $::env(FLOORPLAN_ARRANGEMENT) ne ""} {
    set arrangement $::env(FLOORPLAN_ARRANGEMENT)
}
if {$arrangement ni {east_corridor middle_corridor edge_rows}} {
    error "setup: arrangement $arrangement is not east_corridor, middle_corridor or edge_rows"
}

# Part of the die that holds the memories, as shares of its width and height
switch $arrangement {
    east_corridor {
        set memory_region {0.0 0.3 0.93 1.0}
        set memory_region_name "north, west of the corridor"
    }
    middle_corridor {
        set memory_region {0.0 0.3 1.0 1.0}
        set memory_region_name north
    }
    edge_rows {
        set memory_region {0.0 0.0 0.93 1.0}
        set memory_region_name "rows along the north and south edges, west of the corridor"
    }
}

# Cells at the pins
# Each input's cell drives the wire into the engines, up to about 1,000 um, so it is the
# strongest buffer whose input keeps the pin within the specification's 0.010 pF with a short
# wire: sg13g2_buf_4 (3.5 fF; sg13g2_buf_8 takes 8.0 fF). Each output's cell drives the
# chip's load of the constraints, and the clock ports drive their trees' roots and the memory
# branch through sg13g2_buf_16. A cell stands on the free site nearest its pin, searched
# within 20 um of it.
set port_input_cell sg13g2_buf_4
set port_output_cell sg13g2_buf_4
set port_clock_cell sg13g2_buf_16
set port_reach 20.0
