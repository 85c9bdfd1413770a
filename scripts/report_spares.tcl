# Spare cells of the final layout

set stage_input $::env(REPORT_STAGE)
source flow/lib/open.tcl
puts "report_spares: reading $build/$stage_input"
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report_file $build/reports/spares.rpt
set list_file $::env(SPARE_LIST)
file delete $list_file
set failures 0

# Note a failure and go on
proc fail {text} {
    global failures
    incr failures
    puts "report_spares: FAIL $text"
}

# Read the list of spares as inserted
set manifest_file $build/reports/spares_inserted.tsv
if {![file exists $manifest_file]} {
    puts "report_spares: FAIL no list of inserted spares at $manifest_file"
    error "report_spares: no list of inserted spares"
}
set handle [open $manifest_file]
set header [gets $handle]
if {$header ne "group\tname\tmaster\tx_um\ty_um\tregisters"} {
    close $handle
    error "report_spares: $manifest_file starts with an unknown header"
}
set inserted {}
set group_of {}
set line_number 1
while {[gets $handle line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is integer -strict [lindex $fields 0]]} {
        close $handle
        error "report_spares: $manifest_file line $line_number can't be read: $line"
    }
    lassign $fields group name master
    dict set inserted $name $master
    dict set group_of $name $group
}
close $handle
if {[dict size $inserted] == 0} {
    error "report_spares: $manifest_file lists no spares"
}
puts "report_spares: [dict size $inserted] spares inserted in [llength [lsort -unique [dict values $group_of]]] groups"

# Find each spare in the layout with its master
set spares {}
dict for {name master} $inserted {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name ($master) was removed"
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        fail "$name was resized from $master to [[$inst getMaster] getName]"
    }
    if {![$inst isPlaced]} {
        fail "$name is not placed"
    }
    dict set spares $name $inst
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $inserted [$inst getName]]} {
        fail "[$inst getName] ([[$inst getMaster] getName]) is not in the list of inserted spares"
    }
}

# Tell the role of a cell by its Liberty function
proc role {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        return tie
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        return flop
    }
    set cell [get_lib_cells -quiet */$master]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) && [$inst findITerm SCD] eq "NULL"} {
        return repeater
    }
    return logic
}

# Follow a net through repeaters that are not spares to the pins and ports that it reaches
proc net_sinks {net} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks port:[$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match spare_* [$inst getName]] && [role $inst] eq "repeater"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[net_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $sinks
}

# Follow a net back through repeaters to the port or cell pin that drives it
proc net_source {net} {
    while {1} {
        if {[$net getBTermCount] > 0} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return port:[$bterm getName]
                }
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match spare_* [$inst getName]] || [role $inst] ne "repeater"} {
            return [$inst getName]/[[$driver getMTerm] getName]
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

# Check every pin of every spare
# Every input is held by a tie cell of the group, a flop's reset high and its clock, data and
# scan pins low. A tie's output reaches only its group, and every other output drives nothing.
set tie_levels {sg13g2_tiehi 1 sg13g2_tielo 0}
set wanted_level {CLK 0 D 0 SCD 0 SCE 0 RESET_B 1}
set roles {}
dict for {name inst} $spares {
    set group [dict get $group_of $name]
    set prefix [format "spare_%02d_" $group]
    set kind [role $inst]
    if {$kind eq "repeater"} {
        set kind logic
    }
    dict set roles $name $kind
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                fail "$name/$pin is not connected"
                continue
            }
            set source [net_source $net]
            set driver [$net getFirstOutput]
            set tie [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
            if {$tie eq "" || ![string match ${prefix}tie_* [$tie getName]] || ![dict exists $tie_levels [[$tie getMaster] getName]]} {
                fail "$name/$pin is not tied by a tie cell of its group (driven by $source)"
            } elseif {$kind eq "flop" && [dict exists $wanted_level $pin] && [dict get $tie_levels [[$tie getMaster] getName]] != [dict get $wanted_level $pin]} {
                fail "$name/$pin is tied to [dict get $tie_levels [[$tie getMaster] getName]], not [dict get $wanted_level $pin]"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set sinks [net_sinks $net]
            foreach sink $sinks {
                if {$kind eq "tie"} {
                    set good [string match ${prefix}* $sink]
                } else {
                    set good 0
                }
                if {!$good} {
                    fail "$name/$pin drives $sink"
                }
            }
        }
    }
}

# Find the register and group positions
proc centre {inst} {
    global units
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
set spare_flops {}
set group_cells {}
dict for {name inst} $spares {
    set kind [dict get $roles $name]
    if {$kind eq "flop"} {
        lappend spare_flops [list $name {*}[centre $inst]]
    } elseif {$kind eq "logic"} {
        dict lappend group_cells [dict get $group_of $name] [centre $inst]
    }
}
set group_centres {}
dict for {group points} $group_cells {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set group_centres $group [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
if {[llength $spare_flops] == 0 || [dict size $group_centres] == 0} {
    fail "the layout holds no spare flop or no spare gate group"
    error "report_spares: nothing to measure"
}

# Measure each register's distance to its nearest spare flop and gate group
# A group's place is the middle of its logic cells. The region of a group is that of most of
# the registers to which it is nearest.
set unit_patterns {
    "memory channel" {^(u_delay_est|u_lms|u_capture|u_sequencer|u_sram_(tx|fb)[01])\.}
    "filter band" {^u_fir\.}
    "register column" {^(u_regs|u_apb_bridge|u_core_reset|u_apb_reset|u_passthrough)\.}
}
set worst_flop {0.0 ""}
set worst_group {0.0 ""}
set registers 0
set votes {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    incr registers
    lassign [centre $inst] x y
    set nearest Inf
    foreach entry $spare_flops {
        set nearest [expr {min($nearest, hypot([lindex $entry 1] - $x, [lindex $entry 2] - $y))}]
    }
    if {$nearest > [lindex $worst_flop 0]} {
        set worst_flop [list $nearest [$inst getName]]
    }
    set nearest Inf
    set home ""
    dict for {group point} $group_centres {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set home $group
        }
    }
    if {$nearest > [lindex $worst_group 0]} {
        set worst_group [list $nearest [$inst getName]]
    }
    set region "other"
    foreach {name pattern} $unit_patterns {
        if {[regexp $pattern [$inst getName]]} {
            set region $name
            break
        }
    }
    dict incr votes $home,$region
}
set region_of {}
dict for {group point} $group_centres {
    set best other
    set best_votes -1
    foreach region [concat [dict keys $unit_patterns] other] {
        set count [expr {[dict exists $votes $group,$region] ? [dict get $votes $group,$region] : 0}]
        if {$count > $best_votes} {
            set best $region
            set best_votes $count
        }
    }
    dict set region_of $group $best
}

# Write the report
set out [open $report_file w]
puts $out "Spare cells of $build/$stage_input, from $manifest_file"
puts $out ""
puts $out "By type"
puts $out [format "%-18s %6s %10s" master cells "area um2"]
set by_master {}
set total_area 0.0
dict for {name inst} $spares {
    dict lappend by_master [[$inst getMaster] getName] $inst
}
foreach master [lsort [dict keys $by_master]] {
    set insts [dict get $by_master $master]
    set cell [[ord::get_db] findMaster $master]
    set area [expr {[llength $insts] * [$cell getWidth] * [$cell getHeight] / double($units) / $units}]
    set total_area [expr {$total_area + $area}]
    puts $out [format "%-18s %6d %10.1f" $master [llength $insts] $area]
}
puts $out [format "%-18s %6d %10.1f" total [dict size $spares] $total_area]
puts $out ""
puts $out "By region"
puts $out [format "%-16s %6s %6s %6s" region groups cells flops]
foreach region [concat [dict keys $unit_patterns] other] {
    set groups [llength [lmap {group home} $region_of { expr {$home eq $region ? $group : [continue]} }]]
    set cells 0
    set flops 0
    dict for {name inst} $spares {
        if {[dict exists $region_of [dict get $group_of $name]] && [dict get $region_of [dict get $group_of $name]] eq $region} {
            incr cells
            if {[dict get $roles $name] eq "flop"} {
                incr flops
            }
        }
    }
    if {$groups > 0} {
        puts $out [format "%-16s %6d %6d %6d" $region $groups $cells $flops]
    }
}
puts $out ""
puts $out [format "Registers %d, spare flops %d, gate groups %d" $registers [llength $spare_flops] [dict size $group_centres]]
puts $out [format "Largest distance from a register to its nearest spare flop %.1f um (%s)" {*}$worst_flop]
puts $out [format "Largest distance from a register to its nearest gate group %.1f um (%s)" {*}$worst_group]
puts $out ""
puts $out [format "Failures %d" $failures]
close $out

# Write the spare list for the chip team
if {$failures == 0} {
    set out [open $list_file w]
    puts $out "# Spare cells of the Hanoi-PEQ layout. Generated by make report-spares (scripts/report_spares.tcl) from the final layout. Do not edit."
    puts $out "# Coordinates are the cell's lower-left corner in um in the block's frame. Every input, the flops' clocks"
    puts $out "# included, is tied to a tie cell of the group, and every output but a tie cell's is open."
    puts $out "# group\tregion\tname\tmaster\tx_um\ty_um\torient"
    foreach name [lsort -dictionary [dict keys $spares]] {
        set inst [dict get $spares $name]
        lassign [$inst getLocation] x y
        set group [dict get $group_of $name]
        puts $out [format "%d\t%s\t%s\t%s\t%.2f\t%.2f\t%s" $group [dict get $region_of $group] $name \
            [[$inst getMaster] getName] [expr {$x / double($units)}] [expr {$y / double($units)}] [$inst getOrient]]
    }
    close $out
}

set handle [open $report_file]
set text [read $handle]
close $handle
foreach line [split [string trim $text] \n] {
    puts "report_spares: $line"
}
if {$failures > 0} {
    error "report_spares: $failures failures"
}
puts "report_spares: pass"
