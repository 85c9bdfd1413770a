# Hanoi-PEQ routed ECO

set stage_input 5_2_route.odb
set corners {slow fast}
set modes {func shift}
set ::clock_tree_built 1
source flow/lib/open.tcl
source flow/lib/parasitics.tcl
source flow/lib/hold.tcl
set block [ord::get_db_block]
set detailed_route_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/route.tcl]} {
    source $::env(FLOW_HOOKS)/route.tcl
}

# Extract the routed design
# The extraction and the plain timing read within 76 ps of sign-off on every scene (runs record
# "Flow and sign-off timing"), so the ECO judges its rounds on its own extraction.
read_parasitics

# Count what is left to repair
proc findings {} {
    list [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] [dict size [port_hold_ends $::port_hold_margin]]
}
lassign [findings] setup hold slews loads fanouts ports
puts [format "ECO: before, setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, %d slew, %d capacitance and %d fanout violations, %d port registers under the hold margin" \
    $setup [total_negative_slack -max] $hold $slews $loads $fanouts $ports]

# Copy the routed design as the final one
# The copies take the current time, since make would else find them older than their stamp.
proc keep_routed {} {
    global build
    foreach kind {odb def} {
        file copy -force $build/5_2_route.$kind $build/6_final.$kind
        file mtime $build/6_final.$kind [clock seconds]
    }
}

# Pass the routed design on unchanged when nothing fails
# A path that the extraction leaves under 0.3 ns of setup slack is repaired here as well. The
# stages before routing leave the estimator's accumulate, the slowest logic of the block, at
# about 0.35 ns, so a path under 0.3 ns is one that routing spoilt, such as a weak driver on a
# long net to a clock gate's enable.
set setup_floor 0.3
if {$setup >= $setup_floor && $hold >= 0.0 && $slews + $loads + $fanouts + $ports == 0} {
    puts "ECO: nothing to repair, the routed design is final"
    keep_routed
    exit
}

# Note each net's pins and where they stand
proc net_outline {net} {
    set outline {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend outline [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
    }
    return $outline
}

# Score a result, setup and hold misses first
proc score {setup hold slews loads fanouts ports} {
    expr {min($setup - $::setup_floor, 0.0) + min($hold, 0.0) - 0.01 * ($slews + $loads + $fanouts + $ports)}
}
set best [score $setup $hold $slews $loads $fanouts $ports]

# Repair in rounds on freshly extracted wires
# Only new and resized cells may move, so the fillers go and every other cell is locked. The
# setup repair aims 50 ps past the floor, since the rerouted nets come out a little longer. Each
# round that betters the result is written out at once, and a round that does not ends the
# repair, so that the final files hold the best round.
for {set round 1} {$round <= 3} {incr round} {
    set before {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set before [$net getName] [net_outline $net]
        }
    }
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
        }
    }

    # Repair what fails
    global_route -start_incremental
    if {$slews + $loads + $fanouts > 0} {
        repair_design
    }
    if {$setup < $setup_floor} {
        repair_timing -setup -setup_margin [expr {$setup_floor + 0.05}]
    }
    if {$hold < 0.0} {
        repair_timing -hold -hold_margin 0.02
    }
    pad_memory_hold 0.05
    pad_port_hold $port_hold_margin
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect

    # Take the wires off every net whose pins changed or moved
    set touched 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_outline $net]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    puts "ECO: round $round, $touched nets changed"
    global_route -end_incremental

    # Route the changed nets and fill again
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 {*}$detailed_route_options \
        -output_drc $build/reports/eco_drc.rpt -verbose 1
    puts "ECO: round $round, [detailed_route_num_drvs] violations left by the router"
    check_antennas -report_file $build/reports/eco_antenna.rpt

    # Time the result on fresh wires
    read_parasitics
    lassign [findings] setup hold slews loads fanouts ports
    puts [format "ECO: after round %d, setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, %d slew, %d capacitance and %d fanout violations, %d port registers under the hold margin" \
        $round $setup [total_negative_slack -max] $hold $slews $loads $fanouts $ports]
    set result [score $setup $hold $slews $loads $fanouts $ports]
    if {$result <= $best} {
        if {$round == 1} {
            puts "ECO: round 1 gained nothing, the routed design is final"
            keep_routed
        } else {
            puts "ECO: round $round gained nothing, the files keep round [expr {$round - 1}]"
        }
        break
    }
    set best $result
    check_placement -report_file_name $build/reports/eco_placement.rpt
    write_db $build/6_final.odb
    write_def $build/6_final.def
    if {$result >= 0.0} {
        break
    }
}
