# Hanoi-PEQ scan chains

set stage_input 2_2_power.odb
source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/sides.tcl
set block [ord::get_db_block]

# Spread the cells once to learn where the flops lie
global_placement -density $placement_density

# Sort the scan flops by clock domain
set domain_of [scan_domains {clk pclk}]
set flops [scan_flops]
if {[dict size $domain_of] != [llength $flops]} {
    error "scan: [llength $flops] scan flops, but only [dict size $domain_of] of them are clocked by clk or pclk"
}

# Stitch eight chains on clk and one on pclk
# Serpentine bands of 60 um keep each hop short without long returns. The flops south of the
# lower memory row come first, so that the chains cross the row once.
set stages [synchronizer_stages $domain_of {rst_n presetn}]
set core_flops [dict keys [dict filter $domain_of value clk]]
set apb_flops [dict keys [dict filter $domain_of value pclk]]
set core_inputs {}
set core_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core_lengths [stitch_scan_chains $core_flops $stages 60.0 $core_inputs $core_outputs memory_side]
set apb_lengths [stitch_scan_chains $apb_flops $stages 60.0 {scan_in[8]} {scan_out[8]}]
puts "Scan: [dict size $stages] synchronizer first stages kept ahead of their second stages"
puts "Scan: clk chains of $core_lengths flops, pclk chain of $apb_lengths flops"

global_connect
write_db $build/3_1_scan.odb
write_def $build/3_1_scan.def
