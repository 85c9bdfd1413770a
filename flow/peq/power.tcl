# Hanoi-PEQ power grid

set stage_input 2_1_floorplan.odb
source flow/lib/open.tcl

# Connect every supply pin
# The memories' periphery and array supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# TopMetal1 straps run north to south over the whole core and are the block's supply pins,
# which the chip joins from TopMetal2. Each strap feeds the Metal1 rails through a via stack,
# and the stacks carry most of the drop, so the straps are close and wide.
set strap_width 6.0
set strap_pitch 40.0
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the memory grid
# Metal5 straps run east to west over each memory and cross its Metal4 supply pins, and the
# TopMetal1 straps above take them up.
define_pdn_grid -name memory -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# Check both nets
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/reports/power_grid_$net.rpt
}

write_db $build/2_2_power.odb
write_def $build/2_2_power.def
