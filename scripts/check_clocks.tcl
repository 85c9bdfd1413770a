# Clock tree check

set stage_input $::env(CHECK_STAGE)
set sdc_mode $::env(CHECK_MODE)
set corners [list $::env(CHECK_CORNER)]
set ::clock_tree_built 1
set name "$sdc_mode $corners"
puts "check_clocks: reading $stage_input with the $sdc_mode constraints at the $corners corner"

# Read a budget, which a fault run can replace from the environment
proc budget {variable value} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        return $value
    }
    if {![string is double -strict $::env($variable)]} {
        error "check_clocks: $variable is not a number: $::env($variable)"
    }
    puts "check_clocks: $variable set to $::env($variable) from the environment"
    return $::env($variable)
}

# Mean insertion delay and skew of the clk registers at the slow corner, from the specification's Clock tree budget
set insertion_budget [budget CLOCK_INSERTION_BUDGET 1.4]
set skew_budget [budget CLOCK_SKEW_BUDGET 0.25]

# Share of the period by which a port register may miss the register mean, sign-off's rule with macros (Sign-off)
set port_share [budget CLOCK_PORT_SHARE 0.03]

# SRAM clock advance on the register mean at the slow corner, from the specification's SRAM timing
set advance_aim [budget CLOCK_ADVANCE_AIM 0.55]
set advance_tolerance [budget CLOCK_ADVANCE_TOLERANCE 0.05]

if {[info exists ::env(CHECK_CONSTRAINTS)]} {
    set constraint_folder $::env(CHECK_CONSTRAINTS)
}
source flow/lib/open.tcl
source flow/lib/parasitics.tcl
set block [ord::get_db_block]

# Read the routed wires
if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) ne ""} {
    read_parasitics $::env(CHECK_PARASITICS)
} else {
    read_parasitics
}

# Find the slew limits on clock paths
# The mode's constraints are read as text, since the timer gives no such limit back.
set limits {}
set file [open $constraint_folder/peq_$sdc_mode.sdc]
set text [read $file]
close $file
foreach line [split [regsub -all {\\\n} $text " "] \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
        continue
    }
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\s} $line -> value]} {
        error "check_clocks: cannot read the limit in: $line"
    }
    if {![regexp {get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> named] && ![string match {*\[all_clocks\]*} $line]} {
        error "check_clocks: cannot tell the clocks of: $line"
    }
    if {[string match {*\[all_clocks\]*} $line]} {
        set named [lmap clock [all_clocks] { get_full_name $clock }]
    }
    foreach clock $named {
        if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
            dict set limits $clock $value
        }
    }
}

# Tell the cells that a clock passes through
proc is_tree_cell {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq ""} {
        return 0
    }
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [$inst findITerm GCLK] ne "NULL"}
}

# Collect the pins of a clock's tree from its port down to the register clock pins
# Buffers, inverters and clock gates pass the clock on; any other cell ends a branch.
proc tree_pins {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set pins {}
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            if {[is_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pins [$inst getName]/[[$output getMTerm] getName]
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    list $pins $sinks
}

# Stop on a figure that can't be measured
proc stop {text} {
    puts "check_clocks: FAIL $text"
    error "check_clocks: $text"
}

# Print a figure against its budget, or against a band when a floor is given
proc judge {label figure value budget {floor ""}} {
    global failures
    if {$floor eq ""} {
        set passed [expr {$value <= $budget}]
        set limit [format "budget %.3f ns" $budget]
    } else {
        set passed [expr {$value >= $floor && $value <= $budget}]
        set limit [format "band %.3f to %.3f ns" $floor $budget]
    }
    if {$passed} {
        puts [format "check_clocks: %s: %s %.3f ns, %s, pass" $label $figure $value $limit]
    } else {
        puts [format "check_clocks: FAIL %s: %s %.3f ns, %s" $label $figure $value $limit]
        incr failures
    }
}

# Midway between the early and late arrival of a rising clock edge
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        stop "no clock arrives at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Find the registers on port paths
set port_registers {}
set inputs [get_ports -quiet [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] in {rst_n presetn scan_en test_mode} ? [continue] : [get_full_name $port]} }]]
foreach pin [get_pins -quiet [get_fanout -flat -endpoints_only -from $inputs]] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_pins -quiet [get_fanin -flat -startpoints_only -to [all_outputs]]] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
puts "check_clocks: [dict size $port_registers] registers lie on port paths"

# Count the memories, each of which the clk tree must reach
set memories 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr memories
    }
}

set over 0
set failures 0
foreach {clock port} {clk clk pclk pclk} {
    lassign [tree_pins $port] pins sinks

    # Sort the sinks into registers and memories
    set register_times {}
    set port_times {}
    set memory_times {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[[$inst getMaster] isBlock]} {
            dict set memory_times [$inst getName] [latency $pin]
        } elseif {[$inst findITerm GCLK] eq "NULL" && [[$inst getMaster] isSequential]} {
            set time [latency $pin]
            lappend register_times $time
            set cell_name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $port_registers $cell_name]} {
                dict set port_times $cell_name $time
            }
        }
    }
    if {[llength $register_times] == 0} {
        stop "the $clock tree reaches no register in $name"
    }

    # Print insertion delay and skew
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set skew [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]
    puts [format "check_clocks: %s %s: %d registers, insertion delay %.3f ns mean, %.3f to %.3f ns, skew %.3f ns" \
        $name $clock [llength $register_times] $mean [tcl::mathfunc::min {*}$register_times] \
        [tcl::mathfunc::max {*}$register_times] $skew]

    # Judge insertion delay and skew where the budget applies
    if {$clock eq "clk" && $sdc_mode eq "func" && $corners eq "slow"} {
        judge "$name $clock" "mean insertion delay" $mean $insertion_budget
        judge "$name $clock" "skew between registers" $skew $skew_budget
    }

    # Judge the port register farthest from the mean
    if {[dict size $port_times] == 0} {
        puts "check_clocks: FAIL $name $clock: no register on a port path, so the port registers can't be judged"
        incr failures
    } else {
        set times [dict values $port_times]
        set farthest 0.0
        dict for {register time} $port_times {
            if {abs($time - $mean) >= $farthest} {
                set farthest [expr {abs($time - $mean)}]
                set worst $register
            }
        }
        puts [format "check_clocks: %s %s: %d port registers, %.3f to %.3f ns, skew %.3f ns, farthest %.3f ns from the mean (%s)" \
            $name $clock [dict size $port_times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $farthest $worst]
        set period [get_property [get_clocks $clock] period]
        if {![string is double -strict $period] || $period <= 0} {
            stop "no period for $clock in $name"
        }
        judge "$name $clock" "port register farthest from the mean" $farthest [expr {$port_share * $period}]
    }

    # Print and judge the memory clock advance
    # Only the clk tree reaches the memories, and the advance is budgeted in func at the slow corner.
    dict for {memory time} $memory_times {
        puts [format "check_clocks: %s %s: memory %s clock at %.3f ns, %.3f ns ahead of the register mean" \
            $name $clock $memory $time [expr {$mean - $time}]]
    }
    if {$clock eq "clk" && $sdc_mode eq "func" && $corners eq "slow"} {
        if {[dict size $memory_times] != $memories} {
            puts "check_clocks: FAIL $name $clock: the tree reaches [dict size $memory_times] of the $memories memory clock pins"
            incr failures
        }
        dict for {memory time} $memory_times {
            judge "$name $clock" "advance of $memory" [expr {$mean - $time}] \
                [expr {$advance_aim + $advance_tolerance}] [expr {$advance_aim - $advance_tolerance}]
        }
    }

    # Read the slew at every pin of the tree
    set worst_slew 0.0
    set worst_pin ""
    set worst_sink_slew 0.0
    set worst_sink ""
    set sink_names {}
    foreach iterm $sinks {
        dict set sink_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
    foreach pin_name $pins {
        set slew [get_property [get_pins $pin_name] slew_max]
        if {$slew eq ""} {
            error "check_clocks: no slew at $pin_name"
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $pin_name
        }
        if {$slew > $worst_sink_slew && [dict exists $sink_names $pin_name]} {
            set worst_sink_slew $slew
            set worst_sink $pin_name
        }
        if {[dict exists $limits $clock] && $slew > [dict get $limits $clock]} {
            incr over
            if {$over <= 20} {
                puts [format "check_clocks: %s %s: slew %.3f ns at %s is over the limit of %.3f ns" \
                    $name $clock $slew $pin_name [dict get $limits $clock]]
            }
        }
    }
    set limit [expr {[dict exists $limits $clock] ? [format "limit %.3f ns" [dict get $limits $clock]] : "no limit in the constraints"}]
    puts [format "check_clocks: %s %s: %d tree pins, largest slew %.3f ns at %s, at a clock pin %.3f ns at %s, %s" \
        $name $clock [llength $pins] $worst_slew $worst_pin $worst_sink_slew $worst_sink $limit]
}

# Report the clk leaves by side of the lower memory row
# The tree builder clusters registers within 130 um of each other, measured in a straight line,
# so a leaf's width is given as the longest Manhattan distance between two of its registers,
# and beside it the half-perimeter of their box. A leaf wider than 130 um is listed with its
# straight-line width and the spread of its registers' clock arrivals, which is what its width
# costs in skew. A leaf with registers both south and north of the row fails, since its wire
# would run round the row's end.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_box {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock] && [$macro getOrient] eq "MX"} {
        set box [$macro getBBox]
        lappend row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $row_box] == 0} {
    stop "no memory is mirrored, so the lower memory row can't be found"
}
set row_x0 [tcl::mathfunc::min {*}[lmap box $row_box { lindex $box 0 }]]
set row_y0 [tcl::mathfunc::min {*}[lmap box $row_box { lindex $box 1 }]]
set row_x1 [tcl::mathfunc::max {*}[lmap box $row_box { lindex $box 2 }]]
set row_y1 [tcl::mathfunc::max {*}[lmap box $row_box { lindex $box 3 }]]

# Group the memories into rows by their bottom edge
# Every row is judged as the lower one is, since a leaf that takes registers from both sides
# of any row would run round its end. In the derivative the north row has the bridge band
# above it.
set memory_rows {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    set key [$box yMin]
    if {[dict exists $memory_rows $key]} {
        lassign [dict get $memory_rows $key] x0 y0 x1 y1
        dict set memory_rows $key [list [expr {min($x0, [$box xMin])}] $y0 [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set memory_rows $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set leaves_across_rows 0
set leaf_report {}
set crossing 0
foreach side {north south beside} {
    dict set leaf_report $side {count 0 over 0 width 0.0 width_leaf - span 0.0 span_leaf -}
}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    set points {}
    set sides {}
    set arrivals {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$load getMaster] isSequential] || [$load findITerm GCLK] ne "NULL"} {
            continue
        }
        lappend arrivals [latency [get_pins "[get_full_name [get_cells [$load getName]]]/[[$iterm getMTerm] getName]"]]
        set box [$load getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        lappend points [list $x $y]
        if {$x * $units < $row_x0 || $x * $units > $row_x1} {
            dict set sides beside 1
        } elseif {$y * $units < $row_y0} {
            dict set sides south 1
        } elseif {$y * $units > $row_y1} {
            dict set sides north 1
        } else {
            dict set sides beside 1
        }
    }
    if {[llength $points] == 0} {
        continue
    }
    if {[dict exists $sides south] && [dict exists $sides north]} {
        incr crossing
        puts "check_clocks: FAIL leaf [$net getName] drives registers both south and north of the lower memory row"
        continue
    }
    set across {}
    dict for {key row} $memory_rows {
        lassign $row x0 y0 x1 y1
        set below 0
        set above 0
        foreach point $points {
            lassign $point x y
            if {$x * $units < $x0 || $x * $units > $x1} {
                continue
            }
            if {$y * $units < $y0} {
                set below 1
            } elseif {$y * $units > $y1} {
                set above 1
            }
        }
        if {$below && $above} {
            lappend across [format "%.2f" [expr {$y0 / double($units)}]]
        }
    }
    if {[llength $across] > 0} {
        incr crossing
        incr leaves_across_rows
        puts "check_clocks: FAIL leaf [$net getName] drives registers on both sides of the memory row at y [join $across {, }] um"
        continue
    }
    set side [expr {[dict exists $sides south] ? "south" : ([dict exists $sides north] ? "north" : "beside")}]
    set width 0.0
    foreach first $points {
        foreach second $points {
            set width [expr {max($width, abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1]))}]
        }
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set record [dict get $leaf_report $side]
    dict incr record count
    if {$width > 130.0} {
        dict incr record over
        set straight 0.0
        foreach first $points {
            foreach second $points {
                set straight [expr {max($straight, hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1]))}]
            }
        }
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        puts [format "check_clocks: %s clk leaf %s (%s): %d registers, %.1f um apart, %.1f um in a straight line, clock arrivals within %.3f ns of each other" \
            $name [$net getName] $side [llength $points] $width $straight $spread]
    }
    if {$width > [dict get $record width]} {
        dict set record width $width
        dict set record width_leaf [$net getName]
    }
    if {$span > [dict get $record span]} {
        dict set record span $span
        dict set record span_leaf [$net getName]
    }
    dict set leaf_report $side $record
}
foreach side {north south beside} {
    set record [dict get $leaf_report $side]
    puts [format "check_clocks: %s clk leaves %s of the lower memory row: %d, widest %.1f um between registers (%s), %d over 130 um, largest box half-perimeter %.1f um (%s)" \
        $name [expr {$side eq "beside" ? "east or west" : $side}] [dict get $record count] [dict get $record width] \
        [dict get $record width_leaf] [dict get $record over] [dict get $record span] [dict get $record span_leaf]]
}
puts [format "check_clocks: %s clk leaves across a memory row: %d, over %d rows at y %s um" \
    $name $leaves_across_rows [dict size $memory_rows] \
    [join [lmap key [lsort -integer [dict keys $memory_rows]] { format "%.2f" [expr {$key / double($units)}] }] {, }]]
if {[tcl::mathop::+ {*}[lmap side {north south beside} { dict get $leaf_report $side count }]] == 0} {
    stop "no clk leaf driven by a clkbuf_ cell was found"
}
incr failures $crossing

# Fail on any slew or figure over its limit
if {$over > 0} {
    puts "check_clocks: FAIL $over clock tree pins are over their slew limit in $name"
}
if {$over > 0 || $failures > 0} {
    error "check_clocks: $name fails, see the lines marked FAIL"
}
puts "check_clocks: $name done"
