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

# Stop on an input that can't be read
proc stop {text} {
    puts "report_spares: FAIL $text"
    error "report_spares: $text"
}

# Read the list of spares as inserted
# A metal-only change has no place stage of its own, so it names the base layout's list.
set manifest_file $build/reports/spares_inserted.tsv
if {[info exists ::env(SPARE_MANIFEST)] && $::env(SPARE_MANIFEST) ne ""} {
    set manifest_file $::env(SPARE_MANIFEST)
}
if {![file exists $manifest_file]} {
    stop "no list of inserted spares at $manifest_file"
}
set handle [open $manifest_file]
set header [gets $handle]
if {$header ne "group\tname\tmaster\tx_um\ty_um\tregisters"} {
    close $handle
    stop "$manifest_file starts with an unknown header"
}
set inserted {}
set group_of {}
set line_number 1
while {[gets $handle line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is integer -strict [lindex $fields 0]]} {
        close $handle
        stop "$manifest_file line $line_number can't be read: $line"
    }
    lassign $fields group name master
    dict set inserted $name $master
    dict set group_of $name $group
}
close $handle
if {[dict size $inserted] == 0} {
    stop "$manifest_file lists no spares"
}
puts "report_spares: [dict size $inserted] spares inserted in [llength [lsort -unique [dict values $group_of]]] groups"

# Read the list of spares that metal-only changes use
# A line gives one pin of a used spare and its net. Without a list, or with a list of its header
# alone, no spare is used.
set used {}
set used_file ""
if {[info exists ::env(SPARE_ECO_LIST)] && $::env(SPARE_ECO_LIST) ne ""} {
    set used_file $::env(SPARE_ECO_LIST)
}
if {$used_file ne ""} {
    if {![file exists $used_file]} {
        stop "no list of used spares at $used_file"
    }
    set handle [open $used_file]
    set header {}
    for {set line_number 1} {$line_number <= 3} {incr line_number} {
        if {[gets $handle line] < 0} {
            break
        }
        lappend header $line
    }
    if {[llength $header] != 3 || ![string match #* [lindex $header 0]] || ![string match #* [lindex $header 1]] \
            || [lindex $header 2] ne "# group\tspare\tmaster\tfunction\tpin\tnet"} {
        close $handle
        stop "$used_file starts with an unknown header"
    }
    set line_number 3
    while {[gets $handle line] >= 0} {
        incr line_number
        set fields [split $line \t]
        lassign $fields group name master function pin net
        if {[llength $fields] != 6 || ![string is integer -strict $group] || "" in $fields} {
            close $handle
            stop "$used_file line $line_number can't be read: $line"
        }
        if {![dict exists $inserted $name]} {
            close $handle
            stop "$used_file line $line_number names $name, which is not an inserted spare"
        }
        if {$group != [dict get $group_of $name] || $master ne [dict get $inserted $name]} {
            close $handle
            stop "$used_file line $line_number gives $name as $master of group $group, inserted as [dict get $inserted $name] of group [dict get $group_of $name]"
        }
        if {[dict exists $used $name] && [dict get $used $name function] ne $function} {
            close $handle
            stop "$used_file line $line_number gives $name a second function, $function"
        }
        if {[dict exists $used $name pins $pin]} {
            close $handle
            stop "$used_file line $line_number names $name/$pin a second time"
        }
        dict set used $name function $function
        dict set used $name pins $pin $net
    }
    close $handle
    if {[dict size $used] == 0} {
        puts "report_spares: $used_file names no used spare, so every spare must be unused"
    } else {
        puts "report_spares: [dict size $used] spares used, listed in $used_file"
    }
} else {
    puts "report_spares: no list of used spares, so every spare must be unused"
}

# Find each spare in the layout with its master
set spares {}
dict for {name master} $inserted {
    set use ""
    if {[dict exists $used $name]} {
        set use ", used for [dict get $used $name function]"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name ($master$use) was removed"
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
set roles {}
dict for {name inst} $spares {
    set kind [role $inst]
    if {$kind eq "repeater"} {
        set kind logic
    }
    dict set roles $name $kind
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

# Tell whether a pin or port belongs to the design, where used spares count as design
proc in_design {pin} {
    global used
    if {$pin eq ""} {
        return 0
    }
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    expr {![string match spare_* $inst] || [dict exists $used $inst]}
}

# Check every pin of a used spare against the list
# A used spare is judged by its list alone. An input that the list leaves out must not float.
dict for {name entry} $used {
    if {![dict exists $spares $name]} {
        continue
    }
    set inst [dict get $spares $name]
    set listed [dict get $entry pins]
    dict for {pin net} $listed {
        if {[$inst findITerm $pin] eq "NULL"} {
            fail "$name has no pin $pin, which the list of used spares names"
        }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        if {[dict exists $listed $pin]} {
            if {$net ne [dict get $listed $pin]} {
                set actual [expr {$net eq "" ? "no net" : $net}]
                fail "$name/$pin is connected to $actual, but the list of used spares names [dict get $listed $pin]"
            }
        } elseif {$net ne ""} {
            fail "$name/$pin is connected to $net, which the list of used spares does not name"
        } elseif {[$iterm isInputSignal]} {
            fail "$name/$pin is open, and the list of used spares does not name it"
        }
    }
}

# Check every pin of every unused spare
# Every input is held by a tie cell of the group, a flop's reset high and its clock, data and
# scan pins low. A tie's output reaches only its group, and every other output drives nothing.
set tie_levels {sg13g2_tiehi 1 sg13g2_tielo 0}
set wanted_level {CLK 0 D 0 SCD 0 SCE 0 RESET_B 1}
dict for {name inst} $spares {
    if {[dict exists $used $name]} {
        continue
    }
    set prefix [format "spare_%02d_" [dict get $group_of $name]]
    set kind [dict get $roles $name]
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
                if {[in_design $source]} {
                    fail "$name/$pin is connected to [$net getName] (driven by $source), but $name is not listed as used"
                } else {
                    fail "$name/$pin is not tied by a tie cell of its group (driven by [expr {$source eq "" ? "nothing" : $source}])"
                }
            } elseif {$kind eq "flop" && [dict exists $wanted_level $pin] && [dict get $tie_levels [[$tie getMaster] getName]] != [dict get $wanted_level $pin]} {
                fail "$name/$pin is tied to [dict get $tie_levels [[$tie getMaster] getName]], not [dict get $wanted_level $pin]"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            foreach sink [net_sinks $net] {
                if {$kind eq "tie" && [string match ${prefix}* $sink]} {
                    continue
                }
                if {[in_design $sink]} {
                    fail "$name/$pin drives $sink, but $name is not listed as used"
                } else {
                    fail "$name/$pin drives $sink"
                }
            }
        }
    }
}

# Find the register and group positions
# A group's place is the middle of its logic cells. Regions come from every group as inserted,
# so that a change does not move a group to another region. Distances count only unused spares.
proc centre {inst} {
    global units
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
proc middles {cells_of_group} {
    set middles {}
    dict for {group points} $cells_of_group {
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set middles $group [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    return $middles
}
proc nearest {middles x y} {
    set best Inf
    set home ""
    dict for {group point} $middles {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $best} {
            set best $distance
            set home $group
        }
    }
    list $best $home
}
set spare_flops {}
set group_cells {}
set unused_group_cells {}
dict for {name inst} $spares {
    set kind [dict get $roles $name]
    set is_used [dict exists $used $name]
    if {$kind eq "flop" && !$is_used} {
        lappend spare_flops [list $name {*}[centre $inst]]
    } elseif {$kind eq "logic"} {
        dict lappend group_cells [dict get $group_of $name] [centre $inst]
        if {!$is_used} {
            dict lappend unused_group_cells [dict get $group_of $name] [centre $inst]
        }
    }
}
set group_centres [middles $group_cells]
set unused_centres [middles $unused_group_cells]
if {[llength $spare_flops] == 0 || [dict size $unused_centres] == 0} {
    fail "the layout holds no unused spare flop or no group with an unused spare gate"
    error "report_spares: nothing to measure"
}

# Measure each register's distance to its nearest unused spare flop and gate group
# A used spare flop is a register of the design now. The region of a group is that of most of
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
    if {[$inst findITerm SCD] eq "NULL" || ([string match spare_* [$inst getName]] && ![dict exists $used [$inst getName]])} {
        continue
    }
    incr registers
    lassign [centre $inst] x y
    set distance Inf
    foreach entry $spare_flops {
        set distance [expr {min($distance, hypot([lindex $entry 1] - $x, [lindex $entry 2] - $y))}]
    }
    if {$distance > [lindex $worst_flop 0]} {
        set worst_flop [list $distance [$inst getName]]
    }
    set distance [lindex [nearest $unused_centres $x $y] 0]
    if {$distance > [lindex $worst_group 0]} {
        set worst_group [list $distance [$inst getName]]
    }
    set home [lindex [nearest $group_centres $x $y] 1]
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
foreach group [lsort -unique [dict values $group_of]] {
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
set unused [dict filter $spares script {name inst} {expr {![dict exists $used $name]}}]
set out [open $report_file w]
puts $out "Spare cells of $build/$stage_input, from $manifest_file"
if {$used_file ne ""} {
    puts $out "Used spares from $used_file"
} else {
    puts $out "No list of used spares"
}
puts $out [format "Inserted %d, used %d, left %d" [dict size $inserted] [dict size $used] [dict size $unused]]
puts $out ""

# Give the used spares by function
if {[dict size $used] > 0} {
    set by_function {}
    dict for {name entry} $used {
        dict lappend by_function [dict get $entry function] $name
    }
    set width [tcl::mathfunc::max {*}[lmap function [dict keys $by_function] {string length $function}]]
    puts $out "Used spares"
    puts $out [format "%-*s %5s  %-22s %-17s %s" $width function group spare master connections]
    dict for {function names} $by_function {
        foreach name $names {
            set connections [lmap {pin net} [dict get $used $name pins] {string cat $pin = $net}]
            puts $out [format "%-*s %5d  %-22s %-17s %s" $width $function [dict get $group_of $name] $name \
                [dict get $inserted $name] [join $connections " "]]
        }
    }
    puts $out ""
}

# Give the spares left by type and region
puts $out "By type"
puts $out [format "%-18s %6s %10s" master cells "area um2"]
set by_master {}
set total_area 0.0
dict for {name inst} $unused {
    dict lappend by_master [[$inst getMaster] getName] $inst
}
foreach master [lsort [dict keys $by_master]] {
    set insts [dict get $by_master $master]
    set cell [[ord::get_db] findMaster $master]
    set area [expr {[llength $insts] * [$cell getWidth] * [$cell getHeight] / double($units) / $units}]
    set total_area [expr {$total_area + $area}]
    puts $out [format "%-18s %6d %10.1f" $master [llength $insts] $area]
}
puts $out [format "%-18s %6d %10.1f" total [dict size $unused] $total_area]
puts $out ""
puts $out "By region"
puts $out [format "%-16s %6s %6s %6s" region groups cells flops]
foreach region [concat [dict keys $unit_patterns] other] {
    set groups [llength [lmap {group home} $region_of { expr {$home eq $region ? $group : [continue]} }]]
    set cells 0
    set flops 0
    dict for {name inst} $unused {
        if {[dict get $region_of [dict get $group_of $name]] eq $region} {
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
puts $out [format "Registers %d, spare flops %d, gate groups %d (unused spares only)" $registers [llength $spare_flops] [dict size $unused_centres]]
puts $out [format "Largest distance from a register to its nearest spare flop %.1f um (%s)" {*}$worst_flop]
puts $out [format "Largest distance from a register to its nearest gate group %.1f um (%s)" {*}$worst_group]

# Hold the reach of the spares
# A fault run can set the reach in SPARE_REACH.
set reach $spare_reach
if {[info exists ::env(SPARE_REACH)] && $::env(SPARE_REACH) ne ""} {
    set reach $::env(SPARE_REACH)
}
foreach {kind worst} [list "spare flop" $worst_flop "gate group" $worst_group] {
    if {[lindex $worst 0] > $reach} {
        fail [format "%s lies %.1f um from its nearest %s, over the reach of %.1f um" [lindex $worst 1] [lindex $worst 0] $kind $reach]
    }
}
puts $out ""
puts $out [format "Failures %d" $failures]
close $out

# Write the list of spares left for the chip team
if {$failures == 0} {
    set out [open $list_file w]
    puts $out "# Spare cells left for later changes in the Hanoi-PEQ layout. Generated by make report-spares (scripts/report_spares.tcl) from the final layout. Do not edit."
    puts $out "# Spares that a metal-only change already uses are left out. Coordinates are the cell's lower-left corner in um in the block's"
    puts $out "# frame. Every input, the flops' clocks included, is tied to a tie cell of the group, and every output but a tie cell's is open."
    puts $out "# group\tregion\tname\tmaster\tx_um\ty_um\torient"
    foreach name [lsort -dictionary [dict keys $unused]] {
        set inst [dict get $unused $name]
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
