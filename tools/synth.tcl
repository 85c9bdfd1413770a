# Synthesis of the block

# Take the run's folder, include folders, sources and parameter overrides
set out [lindex $argv 0]
set sources {}
set overrides {}
foreach word [lrange $argv 1 end] {
    if {[string match +incdir+* $word]} {
        lappend overrides -include [string range $word 8 end]
    } elseif {[string match *=* $word]} {
        lappend overrides -parameter $word
    } else {
        lappend sources $word
    }
}
source [expr {[info exists ::env(PEQ_FLOW)] ? $::env(PEQ_FLOW) : "flow/peq"}]/setup.tcl
file mkdir $out

# Read the slow corner
read_liberty $cell_lib(slow)
foreach library $sram_lib(slow) {
    read_liberty $library
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lef {
    read_lef $lef
}
set_dont_use [concat $dont_use_cells $synthesis_dont_use_cells]

# Keep every register of the RTL under its own name and polarity
set_thread_count $threads
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers

# Name every cell after its unit
# Logic is still optimized across the unit borders, and the netlist is written flat.
set_keep_hierarchy -all -across
set_flatten_separator .

# Read the design and the functional constraints
read_rtl -top $design {*}$overrides {*}$sources
read_sdc -read_dir /opt/signoff constraints/peq_func.sdc

# Map
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$design.v
