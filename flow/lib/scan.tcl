# Scan insertion on the database

# Swap every flop for its scan twin
# A cell of another master cannot take the new pins in place, so each flop is made anew under
# its own name and location, with its nets, and its scan enable on the given net.
proc swap_scan_flops {twins enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twins $master_name]} {
            continue
        }
        set twin [$db findMaster [dict get $twins $master_name]]
        set name [$inst getName]
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set group [$inst getGroup]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        if {$scan eq "NULL"} {
            error "scan: could not make $name as [$twin getName]"
        }
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        incr count
    }
    return $count
}

# Find the scan flops, which have a scan data pin
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Sort the scan flops by the clock that reaches them
# The clock gates pass their clock, so the flops behind them count with it.
proc scan_domains {clocks} {
    set block [ord::get_db_block]
    set domain_of {}
    foreach clock $clocks {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {[$inst findITerm SCD] ne "NULL"} {
                dict set domain_of $inst $clock
            }
        }
    }
    return $domain_of
}

# Give an output pin a net, making one if it has none
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Find the flop that a pin's net drives straight into D, if it is only one
proc sole_follower {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set followers {}
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
            lappend followers [$load getInst]
        }
    }
    if {[llength $followers] == 1} {
        return [lindex $followers 0]
    }
    return ""
}

# Find the register behind a pin, through buffers and inverters
proc source_register {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
        if {[llength $inputs] != 1 || $cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            return $inst
        }
        set iterm [lindex $inputs 0]
    }
}

# Find the first stages of the synchronizers
# A first stage takes its D from a register of the other domain, or is cleared by a raw
# reset port, and drives exactly one flop, its second stage. The chains must pass from it
# straight to that second stage, so that its output feeds nothing else.
proc synchronizer_stages {domain_of reset_ports} {
    set block [ord::get_db_block]
    set reset_nets {}
    foreach port $reset_ports {
        lappend reset_nets [[$block findBTerm $port] getNet]
    }
    set stages {}
    dict for {inst domain} $domain_of {
        set source [source_register [$inst findITerm D]]
        set foreign [expr {$source ne "" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain}]
        set reset [$inst findITerm RESET_B]
        if {$reset ne "NULL" && [$reset getNet] in $reset_nets} {
            set foreign 1
        }
        if {!$foreign} {
            continue
        }
        set second [sole_follower [$inst findITerm Q]]
        if {$second ne "" && [dict get $domain_of $second] eq $domain} {
            dict set stages $inst $second
        }
    }
    return $stages
}

# Order flops along rows of bands, turning at each end
# A zone command, if given, names the zone of each flop, and the zones are ordered one after
# the other, so that a chain passes from one zone to the next only once.
proc serpentine {flops band_height {zone_of ""}} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        set zone [expr {$zone_of eq "" ? "" : [$zone_of $inst]}]
        lappend keyed [list $zone $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# Stitch the chains of one clock domain by location
# The flops are taken in serpentine order, each first stage with its second stage right
# behind it, and cut into chains of near equal length between the given scan ports.
proc stitch_scan_chains {flops stages band_height inputs outputs {zone_of ""}} {
    set block [ord::get_db_block]

    # Keep each first stage together with its second stage
    set seconds [dict values $stages]
    set units {}
    foreach inst [serpentine $flops $band_height $zone_of] {
        if {$inst in $seconds} {
            continue
        }
        if {[dict exists $stages $inst]} {
            lappend units [list $inst [dict get $stages $inst]]
        } else {
            lappend units [list $inst]
        }
    }

    # Cut the order into chains
    set chains [llength $inputs]
    set total [llength $flops]
    set chain 0
    set members($chain) {}
    set taken 0
    foreach unit $units {
        if {$chain < $chains - 1 && $taken >= round($total * ($chain + 1) / double($chains))} {
            incr chain
            set members($chain) {}
        }
        lappend members($chain) {*}$unit
        incr taken [llength $unit]
    }

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {

        # Take the chain's input from its scan_in port
        set input [$block findBTerm [lindex $inputs $chain]]
        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$input getName]]
            $input connect $net
        }

        # Pass the chain from each flop's Q to the next one's scan data
        foreach inst $members($chain) {
            [$inst findITerm SCD] connect $net
            set net [output_net [$inst findITerm Q]]
        }

        # Drive the scan_out port from the chain's last flop
        # The port was tied low, so its tie cell goes once nothing else uses it.
        set output [$block findBTerm [lindex $outputs $chain]]
        set tie_net [$output getNet]
        if {$tie_net ne "NULL"} {
            $output disconnect
            if {[$tie_net getITermCount] <= 1 && [$tie_net getBTermCount] == 0} {
                foreach iterm [$tie_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tie_net
            }
        }
        $output connect $net
        lappend lengths [llength $members($chain)]
    }
    return $lengths
}
