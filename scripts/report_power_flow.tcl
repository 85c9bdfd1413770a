# Workload power of the final layout

proc fail {message} {
    puts "report_power_flow: FAIL $message"
    exit 1
}

# Take the run's activity and period
foreach variable {POWER_SAIF POWER_PERIOD} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set saif_file $::env(POWER_SAIF)
set period $::env(POWER_PERIOD)
if {![file exists $saif_file]} {
    fail "no activity file $saif_file"
}
if {![string is double -strict $period] || $period <= 0} {
    fail "POWER_PERIOD is not a period in ns: $period"
}

# Read every net of the dump
# The dump holds the nets of the final netlist, one level under the bench, with their high
# and low times and transitions.
puts "report_power_flow: reading $saif_file"
set timescale ""
set duration ""
set activity [dict create]
set file [open $saif_file]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)} $line -> number unit]} {
        set timescale [expr {$number * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> value]} {
        set duration $value
    } elseif {[regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> name low high toggles]} {
        dict set activity [regsub -all {\\(.)} $name {\1}] [list $low $high $toggles]
    } elseif {[string match "(*(T0*" $line]} {
        fail "cannot read the dump's line: $line"
    }
}
close $file
if {$timescale eq "" || $duration eq "" || $duration == 0} {
    fail "no TIMESCALE and DURATION in $saif_file"
}
set run_seconds [expr {$duration * $timescale}]
puts [format "report_power_flow: %d nets over %.3f us" [dict size $activity] [expr {$run_seconds * 1e6}]]

# Check that the run had the period of the report
if {![dict exists $activity clk]} {
    fail "the dump has no clk"
}
set clock_edges [lindex [dict get $activity clk] 2]
set run_period [expr {2e9 * $run_seconds / max($clock_edges, 1)}]
if {abs($run_period - $period) > 0.01 * $period} {
    fail [format "the dump's clk has a period of %.3f ns, not %s ns" $run_period $period]
}

# Open the final layout at the typical corner
set stage_input 6_final.odb
if {[info exists ::env(REPORT_STAGE)] && $::env(REPORT_STAGE) ne ""} {
    set stage_input $::env(REPORT_STAGE)
}
set database [expr {[info exists ::env(PEQ_BUILD)] ? $::env(PEQ_BUILD) : "build/flow"}]/$stage_input
if {![file exists $database]} {
    fail "no database $database"
}
puts "report_power_flow: reading $database at the typical corner"
set corners typ
set ::clock_tree_built 1
source flow/lib/open.tcl
source flow/lib/parasitics.tcl
set power_threads 4
if {[info exists ::env(POWER_THREADS)] && $::env(POWER_THREADS) ne ""} {
    set power_threads $::env(POWER_THREADS)
}
set_thread_count $power_threads

# Read the routed wires
# A folder with typ.spef is read when given, and the layout is extracted otherwise.
set spef_folder ""
if {[info exists ::env(POWER_PARASITICS)] && $::env(POWER_PARASITICS) ne ""} {
    set spef_folder $::env(POWER_PARASITICS)
    puts "report_power_flow: reading $spef_folder/typ.spef"
} else {
    puts "report_power_flow: extracting the routed wires"
}
if {[catch {read_parasitics $spef_folder} message]} {
    fail "cannot read the parasitics: $message"
}

# Find the cells of the clock trees, buffers and gates
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
        dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}
puts "report_power_flow: [dict size $clock_cells] cells in the clock trees"

# Delete the clocks
# A pin in the network of a clock takes the clock's own rate, whatever was set, so the trees
# would switch at the period of the constraints and not at that of the run. Without clocks,
# every pin takes its net's activity from the run.
delete_clock -all

# Give every pin of each net the net's own activity
# The densities are in transitions per ns, the tool's time unit.
set nets [dict create]
foreach net [get_nets *] {
    dict set nets [string map {\\ {}} [get_full_name $net]] $net
}
set unknown {}
set annotated_nets 0
set annotated_pins [dict create]
dict for {name values} $activity {
    if {![dict exists $nets $name]} {
        lappend unknown $name
        continue
    }
    lassign $values low high toggles
    set net [dict get $nets $name]
    set density [expr {$toggles / ($run_seconds * 1e9)}]
    set duty [expr {double($high) / ($low + $high)}]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
        set_power_activity -pins $pins -density $density -duty $duty
    }
    foreach pin $pins {
        dict set annotated_pins [get_full_name $pin] [list [expr {$toggles / $run_seconds}] $duty]
    }
    set inputs [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $inputs]} {
        set_power_activity -input_ports $inputs -density $density -duty $duty
    }
    incr annotated_nets
}
if {[llength $unknown]} {
    fail "[llength $unknown] nets of the dump are not in $stage_input, such as [join [lrange $unknown 0 2] {, }]"
}
set undumped {}
dict for {name net} $nets {
    if {![dict exists $activity $name] && [llength [get_pins -quiet -of_objects $net]]} {
        lappend undumped $name
    }
}
if {[llength $undumped]} {
    fail "[llength $undumped] nets of $stage_input are not in the dump, such as [join [lrange $undumped 0 2] {, }]"
}

# Print a result and keep it for the report
set summary {}
proc say {line} {
    global summary
    puts "report_power_flow: $line"
    lappend summary $line
}

# Check that every pin on a net of the dump computes with the net's activity
# A pin without a net, such as an unused output, keeps an activity propagated from the cell's
# inputs, and supply pins have none.
set origins [dict create]
set dumped_pins 0
set matched_pins 0
foreach instance [get_cells *] {
    foreach pin [get_pins -of_objects $instance] {
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        set name [get_full_name $pin]
        if {[dict exists $annotated_pins $name]} {
            incr dumped_pins
            lassign [get_property $pin activity] density duty
            lassign [dict get $annotated_pins $name] dumped_density dumped_duty
            if {abs($density - $dumped_density) <= 1e-3 * $dumped_density + 1.0 && abs($duty - $dumped_duty) <= 1e-3} {
                incr matched_pins
            }
        }
    }
}
set counts {}
foreach origin [lsort [dict keys $origins]] {
    lappend counts "$origin [dict get $origins $origin]"
}
say "nets annotated $annotated_nets of [dict size $nets], all but the supply nets"
say [format "pins with their net's activity %d of %d, all pins by source: %s" $matched_pins $dumped_pins [join $counts {, }]]
set clock_pin [get_pins -quiet -of_objects [get_nets clk]]
say [format "clk from the dump: %.1f MHz of transitions, duty %.3f" \
    [expr {[lindex [get_property [lindex $clock_pin 0] activity] 0] / 1e6}] [lindex [get_property [lindex $clock_pin 0] activity] 1]]
if {$matched_pins < $dumped_pins} {
    fail "[expr {$dumped_pins - $matched_pins}] pins on the dump's nets compute with another activity than their net's"
}

# Report the power
with_output_to_variable power_text {report_power -digits 4}
set power_lines [split $power_text \n]
if {![regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} [lsearch -inline -regexp $power_lines {^Total\s}] -> internal switching leakage total]} {
    fail "no total in the power report"
}
set groups {}
foreach group {Sequential Combinational Clock Macro} {
    if {![regexp {^\S+\s+\S+\s+\S+\s+\S+\s+(\S+)} [lsearch -inline -regexp $power_lines "^$group\\s"] -> group_total]} {
        fail "no $group line in the power report"
    }
    lappend groups [format "%s %.3f" [string tolower $group] [expr {1000.0 * $group_total}]]
}
say "groups of the tool in mW, the trees counted as logic: [join $groups {, }]"

# Sum the power by group as sign-off's record does
# The clock group holds the trees' buffers and gates, and the sequential group the registers.
set macros [dict create]
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
        dict set macros [$instance getName] 1
    }
}
set registers [dict create]
foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] 1
}
with_output_to_variable instance_text {report_power -instances [get_cells *] -digits 8}
set sums {clock 0.0 sequential 0.0 combinational 0.0 macro 0.0}
set counted 0
foreach line [split $instance_text \n] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> cell_internal cell_switching cell_leakage cell_total name]
        || ![string is double -strict $cell_total]} {
        continue
    }
    set name [string map {\\ {}} $name]
    if {[dict exists $macros $name]} {
        set group macro
    } elseif {[dict exists $clock_cells $name]} {
        set group clock
    } elseif {[dict exists $registers $name]} {
        set group sequential
    } else {
        set group combinational
    }
    dict set sums $group [expr {[dict get $sums $group] + $cell_total}]
    incr counted
}
if {$counted != [llength [get_cells *]]} {
    fail "the power report by cell has $counted cells, the layout [llength [get_cells *]]"
}
say "groups as sign-off counts them in mW: [join [lmap {group value} $sums {format "%s %.3f" $group [expr {1000.0 * $value}]}] {, }]"
say [format "internal %.3f mW, switching %.3f mW, leakage %.4f mW" \
    [expr {1000.0 * $internal}] [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}]]
say [format "total %.3f mW at clk %s ns, a flow figure" [expr {1000.0 * $total}] $period]

# Write the report
set report_file [format "%s/reports/power_flow_%s.rpt" $build $period]
set file [open $report_file w]
puts $file "Flow figure of the workload power: $database at the typical corner, clk $period ns"
puts $file "Activity of every net of the final netlist from $saif_file"
puts $file ""
puts $file [join $summary \n]
puts $file ""
puts $file $power_text
close $file
puts "report_power_flow: wrote $report_file"
