# Scan chain lengths of a netlist

source [expr {[info exists ::env(PEQ_FLOW)] ? $::env(PEQ_FLOW) : "flow/peq"}]/setup.tcl
set netlist $::env(SCAN_NETLIST)
set table $::env(SCAN_TABLE)
puts "scan_chains: reading $netlist"

# Read the views and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lef {
    read_lef $lef
}
read_liberty $cell_lib(slow)
foreach library $sram_lib(slow) {
    read_liberty $library
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Tell buffers and inverters by their Liberty function
proc repeater_kind {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq ""} {
        return ""
    }
    if {[get_property $cell is_buffer]} {
        return buffer
    }
    if {[get_property $cell is_inverter]} {
        return inverter
    }
    return ""
}

# Follow a net through repeaters to the scan data pins and scan outputs that it reaches
# Each sink comes with the number of inversions on the way, modulo 2. Other ports are
# functional loads, since the output port registers lie on the chains too.
proc scan_sinks {net parity} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst $parity]
            continue
        }
        set kind [repeater_kind $inst]
        if {$kind eq ""} {
            continue
        }
        set next [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[scan_sinks [$output getNet] $next]
            }
        }
    }
    return $found
}

# Find the clock port behind a clock pin, through repeaters and clock gates
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {[repeater_kind $inst] ne ""} {
            set iterm [lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            set iterm [$inst findITerm CLK]
        } else {
            return [$inst getName]
        }
    }
}

# Collect the scan flops
# A spare flop whose clock is still tied stays off the chains with its scan pins tied, so it is
# counted apart. A spare flop that a metal-only change put to use is a scan flop like any other.
proc tied_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getFirstOutput] eq "NULL"} {
        return 0
    }
    string match sg13g2_tie* [[[[[$clock getNet] getFirstOutput] getInst] getMaster] getName]
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[tied_spare $inst]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
puts "scan_chains: $spare_flops spare flops left off the chains"
set scan_in [$block findBTerm "scan_in\[0\]"]
if {$scan_flops == 0 || $scan_in eq "NULL"} {
    error "scan_chains: $netlist has $scan_flops scan flops and [expr {$scan_in eq "NULL" ? "no" : "a"}] scan_in port"
}

# Walk every chain from its scan_in port
# A flop passes the chain on from Q, or inverted from Q_N.
set visited {}
set arguments {}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set sinks [scan_sinks [[$block findBTerm "scan_in\[$chain\]"] getNet] 0]
    set length 0
    set clocks {}
    while {1} {
        if {[llength $sinks] == 0} {
            error "scan_chains: chain $chain after $length flops reaches no scan data pin and no scan output"
        }
        if {[llength $sinks] > 1} {
            set names [lmap sink $sinks { expr {[lindex $sink 0] eq "port" ? [lindex $sink 1] : [[lindex $sink 1] getName]} }]
            error "scan_chains: chain $chain after $length flops forks to [llength $sinks] scan data pins or scan outputs: $names"
        }
        lassign [lindex $sinks 0] kind sink parity
        if {$kind eq "port"} {
            break
        }
        if {[dict exists $visited $sink]} {
            error "scan_chains: chain $chain meets [$sink getName] a second time"
        }
        dict set visited $sink $chain
        incr length
        dict set clocks [clock_port [$sink findITerm CLK]] 1
        set sinks {}
        foreach {pin inversion} {Q 0 Q_N 1} {
            set output [$sink findITerm $pin]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend sinks {*}[scan_sinks [$output getNet] [expr {$parity ^ $inversion}]]
            }
        }
    }
    if {$sink ne "scan_out\[$chain\]"} {
        error "scan_chains: chain $chain starts at scan_in\[$chain\] but ends at $sink"
    }
    puts "scan_chains: chain $chain, $length flops on [join [dict keys $clocks] {, }], [expr {$parity ? "inverted" : "not inverted"}]"
    lappend arguments "+scan_length_$chain=$length" "+scan_invert_$chain=$parity"
}

# Check that every scan flop lies on a chain
# A loop of flops beside a chain would leave the chain lengths intact.
if {[dict size $visited] != $scan_flops} {
    error "scan_chains: the chains pass [dict size $visited] of $scan_flops scan flops"
}
puts "scan_chains: $chains chains pass all $scan_flops scan flops"

# Write the chain table as testbench arguments
set file [open $table w]
puts $file "+scan_chains=$chains [join $arguments]"
close $file
