# Hanoi-PEQ placement

set stage_input 3_1_scan.odb
source flow/lib/open.tcl

# Buffer the ports
# Case analysis keeps the test ports out of buffer_ports, so they get their buffers by name.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name ${port}_input -net_name ${port}_buffered
}

# Place for timing
global_placement -timing_driven -density $placement_density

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
