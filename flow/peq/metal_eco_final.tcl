# Hanoi-PEQ release 7.1 final database

source flow/peq/setup.tcl
set build build/flow
if {[info exists ::env(PEQ_BUILD)]} {
    set build $::env(PEQ_BUILD)
}
set start $::env(ECO_START)
set work $build/eco
set_thread_count $threads

# Read the spliced layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/6_final.def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source flow/lib/eco.tcl

# Read what the change did
proc read_rows {file} {
    set channel [open $file]
    set rows {}
    foreach line [split [string trim [read $channel]] \n] {
        if {$line ne "" && ![string match #* $line]} {
            lappend rows [split $line \t]
        }
    }
    close $channel
    return $rows
}
set changed [lmap row [read_rows $work/changed_nets.txt] {lindex $row 0}]
set moved [read_rows $work/moved_pins.tsv]
set spares [read_rows $build/views/peq_top_eco.tsv]
set start_length [concat {*}[read_rows $work/start_lengths.tsv]]

# Check that every changed net has wiring and that the placement is legal
set unrouted {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "ECO: [llength $unrouted] changed nets have no wiring: [lrange $unrouted 0 9]"
}
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
    error "ECO: $wiring_faults wiring faults"
}
check_placement -report_file_name $build/reports/metal_eco_placement.rpt
puts "ECO: [llength $changed] changed nets routed without an open, placement legal"

# Check the antennas of the joined wiring
# The router saw the nets extended by a branch in pieces, so the check runs on the joined nets.
set antennas [check_antennas -report_file $build/reports/metal_eco_antenna.rpt]
if {$antennas > 0} {
    error "ECO: $antennas antenna violations"
}
puts "ECO: no antenna violation"

# Compare the final DEF with the start
# Outside its NETS section the final DEF must equal the start, and so must the entry of every
# net that the change left alone. The layers of the routing statements that differ are the
# layers that the change alters.
lassign [eco::def_nets $start] start_text start_begin start_end start_entries
lassign [eco::def_nets $build/6_final.def] final_text final_begin final_end final_entries
if {[string range $start_text 0 $start_begin] ne [string range $final_text 0 $final_begin]
    || [string range $start_text $start_end end] ne [string range $final_text $final_end end]} {
    error "ECO: the final DEF differs from the start outside its nets"
}
set altered {}
set rerouted 0
dict for {name entry} $final_entries {
    set before [expr {[dict exists $start_entries $name] ? [dict get $start_entries $name] : ""}]
    if {$entry eq $before} {
        continue
    }
    if {$name ni $changed} {
        error "ECO: net $name changed in the final DEF, but the change did not touch it"
    }
    incr rerouted
    set old [eco::statements $before]
    set new [eco::statements $entry]
    foreach statement [concat $old $new] {
        if {($statement in $old) != ($statement in $new)} {
            lappend altered {*}[eco::statement_layers $statement]
        }
    }
}
set altered [lsort -unique $altered]
puts "ECO: $rerouted nets differ from the start, on [join $altered {, }]"

# Measure the wire that each spare adds
# A new net counts for the spare that drives it, and the branch that an existing net gains is
# shared among the pins that it reaches. Nets routed whole are listed with their lengths alone.
proc length {name} {
    global block units
    return [expr {[[[$block findNet $name] getWire] getLength] / double($units)}]
}
set branched [concat {*}[read_rows $work/branches.tsv]]
set joined {}
foreach row $spares {
    lassign $row group spare master function pin net
    if {[dict exists $branched $net]} {
        dict lappend joined $net "$spare/$pin"
    }
}
set added {}
foreach row $spares {
    lassign $row group spare master function pin net
    if {![dict exists $added $spare]} {
        dict set added $spare 0.0
    }
    if {![dict exists $start_length $net]} {
        if {[[[[eco::inst $spare] findITerm $pin] getMTerm] getIoType] eq "OUTPUT"} {
            dict set added $spare [expr {[dict get $added $spare] + [length $net]}]
        }
    } elseif {[dict exists $joined $net]} {
        set gain [expr {[length $net] - [dict get $start_length $net] / double($units)}]
        dict set added $spare [expr {[dict get $added $spare] + $gain / [llength [dict get $joined $net]]}]
    }
}

# Write the report
set report [open $build/reports/metal_eco.txt w]
puts $report "Metal-only change of [file tail $start]\n"
puts $report "Spares used\n"
puts $report [format "%-6s %-22s %-18s %-36s %s" group spare master role "wire (um)"]
set total 0.0
foreach spare [dict keys $added] {
    set row [lsearch -inline -index 1 $spares $spare]
    lassign $row group - master function
    puts $report [format "%-6s %-22s %-18s %-36s %9.1f" $group $spare $master $function [dict get $added $spare]]
    set total [expr {$total + [dict get $added $spare]}]
}
puts $report [format "%-85s %9.1f\n" "total" $total]
puts $report "Existing pins moved to another net\n"
puts $report [format "%-52s %-6s %-28s %s" instance pin "old net" "new net"]
foreach row $moved {
    puts $report [format "%-52s %-6s %-28s %s" {*}$row]
}
puts $report "\nExisting nets extended by a branch\n"
puts $report [format "%-34s %-10s %-10s %s" net "start (um)" "final (um)" "pins joined"]
dict for {net pins} $joined {
    puts $report [format "%-34s %10.1f %10.1f %s" $net [expr {[dict get $start_length $net] / double($units)}] \
        [length $net] [join $pins {, }]]
}
puts $report "\nExisting nets routed again whole, since they lost a pin\n"
puts $report [format "%-34s %-10s %s" net "start (um)" "final (um)"]
foreach name $changed {
    if {[dict exists $start_length $name] && ![dict exists $branched $name]} {
        puts $report [format "%-34s %10.1f %10.1f" $name [expr {[dict get $start_length $name] / double($units)}] \
            [length $name]]
    }
}
puts $report "\nSpares left in the groups used\n"
puts $report [format "%-6s %-6s %s" group flops gates]
set used_names [lsort -unique [lmap row $spares {lindex $row 1}]]
foreach group [lsort -unique -integer [lmap row $spares {lindex $row 0}]] {
    set flops 0
    set gates 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match [format spare_%02d_* $group] $name] || [string match *_tie_* $name] || $name in $used_names} {
            continue
        }
        if {[string match *sdfrbp* [eco::master $inst]]} {
            incr flops
        } else {
            incr gates
        }
    }
    puts $report [format "%-6s %-6d %d" $group $flops $gates]
    if {$flops == 0 || $gates == 0} {
        puts "ECO: group $group has no spare [expr {$flops == 0 ? "flop" : "gate"}] left"
    }
}
set drc [open $build/reports/metal_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $drc]]
close $drc
puts $report "\nLayers altered: [join $altered {, }]"
puts $report "Nets differing from the start: $rerouted, of which [expr {[llength $changed] - [dict size $start_length]}] are new"
puts $report "Router violations: $violations. Wiring faults: $wiring_faults. Antenna violations: $antennas."
close $report
puts "ECO: [dict size $added] spares add [format %.0f $total] um of wire, report in $build/reports/metal_eco.txt"

# Keep the layer range of the flow in the database
set_routing_layers -signal $signal_layers
write_db $build/6_final.odb
