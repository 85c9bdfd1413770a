# Timing of the routed design in every mode and corner

set stage_input $::env(REPORT_STAGE)
set corners {slow fast}
set modes {func shift}
set ::clock_tree_built 1
source flow/lib/open.tcl
source flow/lib/parasitics.tcl
set name [file rootname $stage_input]
set report $build/reports/$name.timing.rpt
read_parasitics

# Count the placed cells and their area
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
puts [format "Design %s: %d cells without fill, cell area %.0f um2, utilization %.1f%%" \
    $name $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Sum up each scene
set summary [open $build/reports/$name.summary w]
puts $summary [format "cells %d\ncell_area_um2 %.0f" $cells $cell_area]
file delete $report
foreach scene $scenes {
    set setup [worst_slack -max -scene $scene]
    set setup_total [total_negative_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    set hold_total [total_negative_slack -min -scene $scene]
    puts [format "Timing %s %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" \
        $name $scene $setup $setup_total $hold $hold_total]
    puts $summary [format "%s_setup_wns %.3f\n%s_setup_tns %.2f\n%s_hold_wns %.3f\n%s_hold_tns %.2f" \
        $scene $setup $scene $setup_total $scene $hold $scene $hold_total]
    report_checks -scenes $scene -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report
    report_checks -scenes $scene -path_delay min -group_path_count 3 -fields {fanout capacitance slew} >> $report
}

# Keep the worst setup paths of func at the slow corner
# A run's record quotes them, so that a change of slack between two runs can be traced to its paths.
set rows {}
foreach end [find_timing_paths -scenes func_slow -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
    lappend rows [list [expr {[$end slack] * 1e9}] [get_full_name [[lindex [get_property $end points] 0] pin]] \
        [get_full_name [get_property $end endpoint]]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 19]
set file [open $build/reports/$name.worst_paths.txt w]
puts $file "Worst setup paths of $name in func at the slow corner, one per endpoint, slack in ns"
foreach row $rows {
    puts $file [format "%7.3f  %s -> %s" {*}$row]
}
close $file
foreach row [lrange $rows 0 2] {
    puts [format "Timing %s func_slow path: %.3f ns, %s -> %s" $name {*}$row]
}

# Count the electrical violations
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set fanouts [sta::max_fanout_violation_count]
puts "Timing $name: $slews slew, $loads capacitance and $fanouts fanout violations"
puts $summary "slew_violations $slews\ncapacitance_violations $loads\nfanout_violations $fanouts"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
