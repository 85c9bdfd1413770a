# Netlist of a layout stage

set layout $::env(NETLIST_LAYOUT)
set netlist $::env(NETLIST_FILE)
puts "write_netlist: reading $layout"
read_db $layout
set block [ord::get_db_block]

# Drop the named ports, keeping their nets as wires
# The equivalence check compares a netlist without the scan outputs, which the RTL ties low.
set dropped {}
if {[info exists ::env(NETLIST_DROP)]} {
    foreach bterm [$block getBTerms] {
        foreach pattern $::env(NETLIST_DROP) {
            if {[string match $pattern [$bterm getName]]} {
                lappend dropped $bterm
                break
            }
        }
    }
    if {[llength $dropped] == 0} {
        error "write_netlist: no port matches $::env(NETLIST_DROP)"
    }
    # A port cell's net is held against change in the layout, so this copy releases it first
    foreach bterm $dropped {
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
        odb::dbBTerm_destroy $bterm
    }
    puts "write_netlist: dropped [llength $dropped] ports matching $::env(NETLIST_DROP)"
}

write_verilog $netlist
puts "write_netlist: wrote $netlist"
