# Worst setup path of each path class

proc fail {message} {
    puts "report_classes: FAIL $message"
    exit 1
}

# Take the stage
if {![info exists ::env(REPORT_STAGE)] || $::env(REPORT_STAGE) eq ""} {
    fail "REPORT_STAGE is not set"
}
set stage_input $::env(REPORT_STAGE)
set stem [file rootname [file tail $stage_input]]
set database [expr {[info exists ::env(PEQ_BUILD)] ? $::env(PEQ_BUILD) : "build/flow"}]/$stage_input
if {![file exists $database]} {
    fail "no database $database"
}

# Open the stage in func at the slow corner
# Before the tree the clocks are ideal and the wires are placement estimates. At global route the
# wires are estimated from the routes, and on a routed stage they are extracted or read from a
# folder of SPEF files.
switch -glob -- $stem {
    3_* { set wires placement }
    5_1_* { set wires global_routing }
    default { set wires extracted }
}
set ::clock_tree_built [expr {$wires ne "placement"}]
set sdc_mode func
set corners slow
puts "report_classes: reading $stage_input in func at the slow corner, wires $wires"
if {[catch {source flow/lib/open.tcl} message]} {
    fail "cannot open $stage_input: $message"
}
source flow/lib/parasitics.tcl
if {$wires eq "extracted"} {
    set folder [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : ""}]
    if {[catch {read_parasitics $folder} message]} {
        fail "cannot read the parasitics: $message"
    }
} else {
    estimate_parasitics -$wires
}

# Define the classes by their ends
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set gate_enables [get_pins -quiet -hierarchical */GATE]
set classes [list \
    "estimator accumulate" [list -to [get_pins -quiet u_delay_est.lag*accumulator*/D]] \
    "memory read" [list -from [get_cells $macros]] \
    "LMS multiply-accumulate" [list -to [get_pins -quiet u_lms.multiply_accumulate.*/D]] \
    "clock gate enable" [list -to $gate_enables] \
    "any" {}]

# Measure the box of the net that a pin drives
proc net_span {pin} {
    global block
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL"} {
        return 0.0
    }
    set box {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        if {$box eq {}} {
            set box [list $x $y $x $y]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
    }
    foreach bterm [$net getBTerms] {
        set pin_box [$bterm getBBox]
        set x [$pin_box xMin]
        set y [$pin_box yMin]
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    lassign $box x0 y0 x1 y1
    expr {($x1 - $x0 + $y1 - $y0) / double([$block getDbUnitsPerMicron])}
}

# Split a path into cells, wires and clock
# A wire's delay runs from a driver's output to the next input, a cell's from its input to its
# output. The clock share is capture minus launch latency with the reconvergence credit.
proc split_path {end} {
    set points [get_property $end points]
    set start [[lindex $points 0] pin]
    set launch 0.0
    set clock_pin [expr {[get_property $start is_port] ? "" : [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter is_register_clock]}]
    if {[llength $clock_pin] == 1 && $::clock_tree_built} {
        set launch [expr {[get_property $clock_pin arrival_max_rise] * 1e-9}]
    }
    set cells [expr {[get_property $start direction] eq "output" && ![get_property $start is_port] ? [[lindex $points 0] arrival] - $launch : 0.0}]
    set wires 0.0
    set length 0.0
    set stages [expr {$cells > 0.0 ? 1 : 0}]
    set last [[lindex $points 0] arrival]
    foreach point $points {
        set pin [$point pin]
        set step [expr {[$point arrival] - $last}]
        set last [$point arrival]
        if {[get_property $pin direction] eq "output"} {
            set cells [expr {$cells + $step}]
            if {$point ne [lindex $points 0]} {
                incr stages
            }
            set length [expr {$length + [net_span $pin]}]
        } else {
            set wires [expr {$wires + $step}]
        }
    }
    set skew [expr {[$end target_clk_delay] - $launch + [$end crpr]}]
    list [expr {[$end slack] * 1e9}] $stages [expr {$cells * 1e9}] [expr {$wires * 1e9}] $length [expr {$skew * 1e9}] \
        [get_full_name $start] [get_full_name [get_property $end endpoint]]
}

# Find each class's worst path
set rows {}
foreach {class options} $classes {
    if {$class ne "any" && ![llength [lindex $options 1]]} {
        fail "class $class has no ends in $stage_input"
    }
    set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$options]
    if {![llength $ends]} {
        fail "no setup path for class $class"
    }
    lassign [split_path [lindex $ends 0]] slack stages cells wires length skew start endpoint
    lappend rows [format "%-24s %7.3f %6d %7.3f %7.3f %8.0f %7.3f  %s -> %s" $class $slack $stages $cells $wires $length $skew $start $endpoint]
    puts [format "report_classes: %s %s: slack %.3f ns, %d cells, cells %.3f ns, wires %.3f ns over %.0f um, clock %.3f ns" \
        $stem $class $slack $stages $cells $wires $length $skew]
}

# Write the table
set report $build/reports/${stem}_classes.rpt
set file [open $report w]
puts $file "Worst setup path by class of $stage_input in func at the slow corner, wires $wires"
puts $file "Times in ns. Cell and wire delays add up the data path from the launching clock pin, a macro's access"
puts $file "included. The wire length adds up the boxes of the nets that the path drives. Clock is capture minus"
puts $file "launch latency, with the reconvergence credit.\n"
puts $file [format "%-24s %7s %6s %7s %7s %8s %7s  %s" Class Slack Cells "Cell ns" "Wire ns" "Wire um" Clock "Startpoint -> endpoint"]
puts $file [join $rows \n]
close $file
puts "report_classes: wrote $report"
