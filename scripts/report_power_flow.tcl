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
# The layout tool reads the database. OpenROAD's timer (POWER_TOOL=timer), which sign-off's
# power check runs, can't read the layout tool's database, so it reads the final DEF with the
# same views and constraints, and the wires that the layout tool extracted.
set power_tool layout
if {[info exists ::env(POWER_TOOL)] && $::env(POWER_TOOL) ne ""} {
    set power_tool $::env(POWER_TOOL)
}
set corners typ
set ::clock_tree_built 1
if {$power_tool eq "timer"} {
    set database [file rootname $database].def
    if {![file exists $database]} {
        fail "no layout $database"
    }
    puts "report_power_flow: reading $database at the typical corner in OpenROAD's timer"
    set flow_folder flow/peq
    if {[info exists ::env(PEQ_FLOW)] && $::env(PEQ_FLOW) ne ""} {
        set flow_folder $::env(PEQ_FLOW)
    }
    source $flow_folder/setup.tcl
    set build [expr {[info exists ::env(PEQ_BUILD)] ? $::env(PEQ_BUILD) : "build/flow"}]
    file mkdir $build/reports
    foreach lef [concat [list $tech_lef $cell_lef] $sram_lef] {
        read_lef $lef
    }
    # The memories' data outputs are timed from the clock (rising_edge), which leaves every pin
    # behind them without the activity that is set on it. A copy of each memory's model made
    # for this run gives those arcs as combinational, so the dump's activity holds there too,
    # as in sign-off's power check; power tables are unchanged.
    read_liberty $cell_lib(typ)
    file mkdir $build/power_models
    foreach library $sram_lib(typ) {
        set file [open $library]
        set text [read $file]
        close $file
        set changed [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]
        if {$changed == 0} {
            fail "no rising_edge arc in $library"
        }
        set copy $build/power_models/[file tail $library]
        set file [open $copy w]
        puts -nonewline $file $text
        close $file
        puts "report_power_flow: $copy gives $changed clocked output arcs as combinational"
        read_liberty $copy
    }
    read_def $database
    set scenes {}

    # Take the port loads and drivers of the constraints
    # Every net's activity comes from the dump, so the timer needs no clock: only the lines
    # that load and drive the ports are taken from the constraints.
    set file [open constraints/peq_func.sdc]
    set port_lines [lsearch -all -inline -regexp [split [read $file] \n] {^\s*(set_load|set_driving_cell)\s}]
    close $file
    if {[llength $port_lines] == 0} {
        fail "no set_load or set_driving_cell line in constraints/peq_func.sdc"
    }
    foreach line $port_lines {
        with_output_to_variable messages {eval $line}
        if {[regexp {\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $messages]} {
            fail "constraints: $line: $messages"
        }
    }
    puts "report_power_flow: [llength $port_lines] port lines of constraints/peq_func.sdc"
} elseif {$power_tool eq "layout"} {
    puts "report_power_flow: reading $database at the typical corner"
    source flow/lib/open.tcl
} else {
    fail "POWER_TOOL is $power_tool, not layout or timer"
}
source flow/lib/parasitics.tcl
set power_threads 4
if {[info exists ::env(POWER_THREADS)] && $::env(POWER_THREADS) ne ""} {
    set power_threads $::env(POWER_THREADS)
}
set_thread_count $power_threads

# Read the routed wires
# A folder with typ.spef is read when given, and the layout is extracted otherwise, keeping
# typ.spef in POWER_KEEP where that names a folder.
set spef_folder ""
set keep_folder ""
if {[info exists ::env(POWER_PARASITICS)] && $::env(POWER_PARASITICS) ne ""} {
    set spef_folder $::env(POWER_PARASITICS)
    puts "report_power_flow: reading $spef_folder/typ.spef"
} elseif {$power_tool eq "timer"} {
    fail "the timer reads the layout tool's wires: name their folder in POWER_PARASITICS"
} else {
    puts "report_power_flow: extracting the routed wires"
    if {[info exists ::env(POWER_KEEP)] && $::env(POWER_KEEP) ne ""} {
        set keep_folder $::env(POWER_KEEP)
    }
}
if {[catch {read_parasitics $spef_folder $keep_folder} message]} {
    fail "cannot read the parasitics: $message"
}

# Find the cells of the clock trees, buffers and gates
# The layout tool finds them from the clocks of the constraints and keeps the list where
# POWER_CLOCK_CELLS names a file. The timer takes that list and reads no clock, since every
# net's activity comes from the dump.
set clock_cells [dict create]
set clock_list ""
if {[info exists ::env(POWER_CLOCK_CELLS)] && $::env(POWER_CLOCK_CELLS) ne ""} {
    set clock_list $::env(POWER_CLOCK_CELLS)
}
if {$power_tool eq "timer"} {
    if {$clock_list eq "" || [catch {open $clock_list} file]} {
        fail "no list of the clock trees' cells in POWER_CLOCK_CELLS ($clock_list)"
    }
    foreach name [split [string trim [read $file]] \n] {
        dict set clock_cells $name 1
    }
    close $file
} else {
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    if {$clock_list ne ""} {
        file mkdir [file dirname $clock_list]
        set file [open $clock_list w]
        puts $file [join [dict keys $clock_cells] \n]
        close $file
    }
}
if {[dict size $clock_cells] == 0} {
    fail "no cell in the clock trees"
}
puts "report_power_flow: [dict size $clock_cells] cells in the clock trees"

# Delete the clocks
# A pin in the network of a clock takes the clock's own rate, whatever was set, so the trees
# would switch at the period of the constraints and not at that of the run. Without clocks,
# every pin takes its net's activity from the run.
if {$power_tool eq "layout"} {
    delete_clock -all
}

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
        # OpenROAD's timer lists the supply pins of the cells from the DEF too
        if {[get_property $pin direction] in {power ground}} {
            continue
        }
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
set figure [expr {$power_tool eq "timer" ? "OpenROAD's timer" : "a flow figure"}]
say [format "total %.3f mW at clk %s ns, %s" [expr {1000.0 * $total}] $period $figure]

# Write the report
set report_file [format "%s/reports/power_%s_%s.rpt" $build [expr {$power_tool eq "timer" ? "timer" : "flow"}] $period]
set file [open $report_file w]
puts $file "Workload power, $figure: $database at the typical corner, clk $period ns"
puts $file "Activity of every net of the final netlist from $saif_file"
puts $file ""
puts $file [join $summary \n]
puts $file ""
puts $file $power_text
close $file
puts "report_power_flow: wrote $report_file"
