# Timing report of a stage in one mode

set stage_input $::env(REPORT_STAGE)
set sdc_mode $::env(REPORT_MODE)
source flow/lib/open.tcl
set name [file rootname $stage_input]_$sdc_mode
set report $build/reports/$name.timing.rpt
estimate_parasitics -placement

# Count the placed cells and their area
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && [$inst findITerm D] ne "NULL"} {
        incr flops
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
puts [format "Design %s: %d cells, %d flops, cell area %.0f um2, utilization %.1f%%" \
    $name $cells $flops $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Check the constraints
check_setup -verbose > $report

# Sum up setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
puts [format "Timing %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $name $setup $tns $hold]
set summary [open $build/reports/$name.summary w]
puts $summary [format "setup_wns %.3f\nsetup_tns %.2f\nhold_wns %.3f\ncells %d\nflops %d\ncell_area_um2 %.0f" \
    $setup $tns $hold $cells $flops $cell_area]
close $summary

# List the worst ends of each group, then the worst paths in full
report_checks -path_delay max -format end -group_path_count 10 >> $report
report_checks -path_delay min -format end -group_path_count 10 >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >> $report

# Sort the late ends by unit
# A unit is the first part of a flat instance name, and ports count as their own unit. Ends
# within 1 ns of failing are listed, so that the long paths show before they fail.
report_checks -path_delay max -format end -group_path_count 100000 -slack_max 1.0 > $build/reports/$name.ends.txt
set worst {}
set count {}
set file [open $build/reports/$name.ends.txt]
foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+\([^)]*\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> end slack]} {
        continue
    }
    set unit [lindex [split $end ./] 0]
    if {![string match *.* $end] && ![string match */* $end]} {
        set unit ports
    }
    dict incr count $unit
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $end]
    }
}
close $file
set units [open $build/reports/$name.units.rpt w]
puts $units [format "%-24s %8s %10s  %s" unit ends worst endpoint]
foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack end
    puts $units [format "%-24s %8d %10.3f  %s" $unit [dict get $count $unit] $slack $end]
}
puts $units ""
close $units
foreach unit [lsort [dict keys $worst]] {
    set end [lindex [dict get $worst $unit] 1]
    set pins [get_pins -quiet $end]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $end]
    }
    report_checks -path_delay max -to $pins -fields {fanout capacitance slew} >> $build/reports/$name.units.rpt
}

# Give the worst late path into each filter stage
# The adder trees of the four phases are the filter's deepest logic, so each pipeline stage is
# listed even when it has more than 1 ns to spare.
set stages {
    F1 {u_fir.operand*}
    banks {u_fir.phases*u_bank.*}
    F2 {u_fir.phases*u_tree.cut_rows*}
    F3 {u_fir.phases*u_tree.last_rows*}
    F4 {u_fir.phases*u_phase.result*}
    F5 {u_fir.out_*}
}
set filter_file [open $build/reports/$name.filter.rpt w]
puts $filter_file [format "%-6s %6s %8s  %s" stage ends worst "startpoint -> endpoint"]
foreach {stage pattern} $stages {
    set ends [get_pins -quiet "$pattern/D"]
    if {[llength $ends] == 0} {
        close $filter_file
        error "report: no filter flop matches $pattern"
    }
    set path [find_timing_paths -path_delay max -to $ends -group_path_count 1]
    set line [format "%-6s %6d %8.3f  %s -> %s" $stage [llength $ends] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $filter_file $line
    puts "Filter $name: $line"
}
close $filter_file
