# Path record of one mode and corner

proc fail {message} {
    puts "report_paths: FAIL $message"
    exit 1
}

# Take the stage, mode and corner
foreach name {REPORT_STAGE REPORT_MODE REPORT_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set stage_input $::env(REPORT_STAGE)
set sdc_mode $::env(REPORT_MODE)
set corners [list $::env(REPORT_CORNER)]
set ::clock_tree_built 1
set constraint_folder constraints
if {[info exists ::env(REPORT_CONSTRAINTS)] && $::env(REPORT_CONSTRAINTS) ne ""} {
    set constraint_folder $::env(REPORT_CONSTRAINTS)
}
set sdc_file $constraint_folder/peq_$sdc_mode.sdc
set database [expr {[info exists ::env(PEQ_BUILD)] ? $::env(PEQ_BUILD) : "build/flow"}]/$stage_input
if {![file exists $database]} {
    fail "no database $database"
}
if {![file exists $sdc_file]} {
    fail "no constraints $sdc_file"
}
set name "[file rootname $stage_input] $sdc_mode $corners"

# Open the stage in one mode and one corner
puts "report_paths: reading $stage_input with $sdc_file at the $corners corner"
if {[catch {source flow/lib/open.tcl} message]} {
    fail "cannot open $stage_input in $sdc_mode at $corners: $message"
}
source flow/lib/parasitics.tcl

# Late checks are recorded at the slow corner and early ones at the fast corner
if {$corners eq "slow"} {
    set side max
} elseif {$corners eq "fast"} {
    set side min
} else {
    fail "the record holds the slow and fast corners, not $corners"
}

# Read the routed wires
# A folder of SPEF files named after the corners is read when given, and the stage is
# extracted otherwise.
set spef_folder ""
if {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) ne ""} {
    set spef_folder $::env(REPORT_PARASITICS)
    set spef $spef_folder/$corners.spef
    if {![file exists $spef]} {
        fail "no parasitics $spef"
    }
    if {[file mtime $spef] < [file mtime $database]} {
        fail "$spef is older than $database"
    }
    puts "report_paths: reading $spef"
} else {
    puts "report_paths: extracting the wires of $stage_input"
}
if {[catch {read_parasitics $spef_folder} message]} {
    fail "cannot read the parasitics: $message"
}

# Read the constraints again over the routed wires
# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick as they are read. Opening the stage reads them before the wires, where the
# pick can fall on a register that the wires move off the mean, and every port path would
# then count its budget from that register.
if {[catch {read_constraints} message]} {
    fail "cannot read the constraints again: $message"
}

# Check that each clock's budgets count from one register
file mkdir $build/reports/paths
set written $build/reports/paths/[pid].sdc
write_sdc $written
set file [open $written]
set text [read $file]
close $file
file delete $written
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    dict set references $clock $pin 1
}
foreach clock {clk pclk} {
    if {![dict exists $references $clock]} {
        fail "no port budget counts from a register of $clock"
    }
    set pins [dict keys [dict get $references $clock]]
    if {[llength $pins] != 1} {
        fail "the port budgets of $clock count from [llength $pins] registers: [join $pins {, }]"
    }
    puts "report_paths: port budgets of $clock count from [lindex $pins 0]"
}

# Describe a path as one row of the table
# The data delay runs from the launching clock pin, or from the input port, to the endpoint.
# The skew is capture minus launch clock latency, with the reconvergence credit, and is left
# out where the path starts at a port or its bound ignores the clock latency.
proc describe {end} {
    set points [get_property $end points]
    set start [[lindex $points 0] pin]
    set late [expr {[$end min_max] eq "max"}]
    set capture [expr {[$end target_clk_delay] * 1e9}]
    set skew -
    set launch [expr {[[lindex $points 0] arrival] * 1e9}]
    set clock_pin [expr {[get_property $start is_port] ? "" : [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter is_register_clock]}]
    if {[llength $clock_pin] == 1} {
        if {[$end is_path_delay] && $capture == 0.0} {
            set launch 0.0
        } else {
            set launch [get_property $clock_pin [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
            set skew [format %.3f [expr {round(($capture - $launch) * 1e3 + [$end crpr] * 1e12) / 1000.0}]]
        }
    }
    set stages 0
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr stages
        }
    }
    list [expr {round([$end slack] * 1e12) / 1000.0}] [expr {round([$end data_arrival_time] * 1e12 - $launch * 1e3) / 1000.0}] $skew $stages \
        [$end path_group_name] [get_full_name $start] [get_full_name [get_property $end endpoint]]
}

# Sort a path into its class by its ends
# The classes are those that bound the clock in release 2.2: the register file's window read into
# the read data, the estimator's accumulate, and the reads out of the macros.
proc path_class {start endpoint} {
    if {[string match u_regs.rsp_rdata* $endpoint]} {
        return "window read"
    } elseif {[string match u_delay_est.lag*accumulator* $endpoint]} {
        return "estimator accumulate"
    } elseif {[string match */A_DOUT* $start]} {
        return "memory read"
    } elseif {[string match */A_* $endpoint]} {
        return "memory input"
    }
    return "other"
}

# Keep the worst paths of some checks, one for each endpoint
proc worst_paths {count roles args} {
    global side
    set kept {}
    set seen {}
    foreach end [find_timing_paths -path_delay $side -sort_by_slack -endpoint_path_count 1 {*}$args] {
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[llength $kept] < $count && [$end check_role] in $roles && ![dict exists $seen $endpoint]} {
            dict set seen $endpoint 1
            lappend kept $end
        }
    }
    return $kept
}

# Collect the groups of the record
set groups {}
if {$side eq "max"} {
    set count [expr {$sdc_mode eq "func" ? 20 : 1}]
    puts "report_paths: finding the $count worst setup paths"
    lappend groups setup [worst_paths $count {setup {output setup}} -group_path_count $count]
} else {
    puts "report_paths: finding the 5 worst hold paths"
    lappend groups hold [worst_paths 5 {hold {output hold}} -group_path_count 5]
}

# Find the core reset tree
# The synchronizer drives the reset pins only in func. In shift the test bypass hands them the
# reset port instead, so the tree is recorded in func alone.
if {$sdc_mode eq "func"} {
    set synchronizer [get_cells -quiet u_core_reset.*]
    if {![llength $synchronizer]} {
        fail "no cells of u_core_reset in $stage_input"
    }
    set reset_pins [get_fanout -from [get_pins -of_objects $synchronizer -filter "direction == output"] -endpoints_only]
    set role [expr {$side eq "max" ? "recovery" : "removal"}]
    puts "report_paths: finding the worst $role path among [llength $reset_pins] endpoints of the core reset tree"
    if {[llength $reset_pins]} {
        lappend groups $role [worst_paths 1 $role -to $reset_pins -group_path_count 1000000]
    } else {
        lappend groups $role {}
    }
}

# Find the memory paths
# The memory clock pins run ahead of the registers' (the memory branch's advance), which adds to
# the read paths and takes from the paths into the macros, so both are recorded in func.
if {$sdc_mode eq "func"} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [get_cells [$inst getName]]
        }
    }
    if {![llength $macros]} {
        fail "no macro in $stage_input"
    }
    set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
    set role [expr {$side eq "max" ? "setup" : "hold"}]
    puts "report_paths: finding the worst $role paths into and out of [llength $macros] macros"
    lappend groups "memory inputs, $role" [worst_paths 3 $role -to $macro_inputs -group_path_count 1000000]
    lappend groups "memory read, $role" [worst_paths 3 $role -from $macros -group_path_count 1000000]
}

# Find the crossing bounds in the constraints
# Each set_max_delay is evaluated with its options captured, and those from one clock to the
# other are the bounds.
proc capture_bound {args} {
    set options {}
    set words {}
    while {[llength $args]} {
        set args [lassign $args word]
        if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -comment}} {
            set args [lassign $args value]
            dict set options $word $value
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            dict set options $word 1
        } else {
            lappend words $word
        }
    }
    set ::capture [list $options $words]
}
if {$side eq "max"} {
    set file [open $sdc_file]
    set lines [split [read $file] \n]
    close $file
    set bounds {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set number [expr {$index + 1}]
        set text [lindex $lines $index]
        while {[string index $text end] eq "\\" && $index + 1 < [llength $lines]} {
            incr index
            set text "[string range $text 0 end-1] [string trim [lindex $lines $index]]"
        }
        set text [string trim $text]
        if {[string index $text 0] eq "#" || ![regexp {\mset_max_delay\M} $text]} {
            continue
        }
        if {![regexp {^set_max_delay\s} $text]} {
            fail "line $number: cannot read the set_max_delay inside this command: $text"
        }
        if {![info complete $text] || [catch {uplevel #0 "capture_bound [string range $text 14 end]"} message]} {
            fail "line $number: cannot read $text"
        }
        lassign $::capture options words
        set clocks {}
        foreach key {-from -to} {
            if {[dict exists $options $key] && [llength [dict get $options $key]] == 1
                && [string match *_p_Clock [dict get $options $key]]} {
                lappend clocks [get_name [dict get $options $key]]
            }
        }
        if {[lsort $clocks] eq {clk pclk} && [llength $words] == 1
            && ![dict exists $options -through] && ![dict exists $options -rise_through] && ![dict exists $options -fall_through]} {
            lappend bounds [list $number {*}$clocks [lindex $words 0]]
        }
    }
    if {![llength $bounds]} {
        fail "$sdc_file has no set_max_delay between clk and pclk"
    }
    foreach bound $bounds {
        lassign $bound number from to value
        puts "report_paths: finding the worst path under the $from to $to bound of line $number"
        set ends {}
        foreach end [find_timing_paths -path_delay max -sort_by_slack -from [get_clocks $from] -to [get_clocks $to] \
            -endpoint_path_count 1 -group_path_count 1000000] {
            if {[$end is_path_delay]} {
                lappend ends $end
                break
            }
        }
        lappend groups "$from to $to, $value ns (line $number)" $ends
    }
}

# Write the table and the full report of each group's worst path
set folder $build/reports/paths
file mkdir $folder
set prefix $folder/[file rootname $stage_input]_${sdc_mode}_$corners
set table {}
lappend table "Paths of $stage_input in $sdc_mode at the $corners corner, read with $sdc_file" ""
lappend table "Data runs from the launching clock pin or input port. Skew is capture minus launch latency, with the reconvergence credit."
lappend table "Stages count the cells between startpoint and endpoint. Times are in ns." ""
set header [format "%-34s %4s %8s %7s %7s %6s  %-12s %-20s %s" Group Rank Slack Data Skew Stages "Path group" Class "Startpoint -> endpoint"]
lappend table $header [string repeat - [string length $header]]
set summary {}
set classes {}
set worst_file $prefix.worst.rpt
file delete $worst_file
foreach {group ends} $groups {
    if {![llength $ends]} {
        fail "no $group path in $name"
    }
    set rank 0
    foreach end $ends {
        lassign [describe $end] slack data skew stages path_group start endpoint
        incr rank
        set class [path_class $start $endpoint]
        lappend table [format "%-34s %4d %8.3f %7.3f %7s %6d  %-12s %-20s %s -> %s" \
            $group $rank $slack $data $skew $stages $path_group $class $start $endpoint]
        if {$group eq "setup" && (![dict exists $classes $class] || $slack < [dict get $classes $class worst])} {
            dict set classes $class worst $slack
        }
        if {$group eq "setup"} {
            dict incr classes_count $class
        }
        if {$rank == 1} {
            lappend summary [format "%-5s %-4s %-34s %8.3f ns  %s" $sdc_mode $corners $group $slack $endpoint]
            set file [open $worst_file a]
            puts $file "Worst $group path of $sdc_mode at $corners\n"
            close $file
            set start_pin [[lindex [get_property $end points] 0] pin]
            set from [expr {[get_property $start_pin is_port] ? [get_ports $start] : [get_cells -of_objects $start_pin]}]
            report_checks -path_delay [$end min_max] -from $from -to [get_property $end endpoint] -format full_clock_expanded \
                -fields {slew capacitance fanout} -digits 3 >> $worst_file
        }
    }
    puts [format "report_paths: %s %s: worst slack %.3f ns over %d paths" $name $group [lindex [describe [lindex $ends 0]] 0] [llength $ends]]
}
if {[info exists classes_count]} {
    lappend table "" "Setup paths by class"
    dict for {class count} $classes_count {
        lappend table [format "  %-20s %3d paths, worst slack %.3f ns" $class $count [dict get $classes $class worst]]
        puts [format "report_paths: %s setup class %s: %d of the worst paths, worst slack %.3f ns" $name $class $count [dict get $classes $class worst]]
    }
}
set file [open $prefix.rpt w]
puts $file [join $table \n]
close $file
puts [join $table \n]

# Replace this pair's lines in the shared summary
set summary_file $folder/[file rootname $stage_input].summary
set kept {}
if {[file exists $summary_file]} {
    set file [open $summary_file]
    foreach line [split [string trimright [read $file] \n] \n] {
        if {![regexp "^$sdc_mode\\s+$corners\\s" $line]} {
            lappend kept $line
        }
    }
    close $file
}
set file [open $summary_file w]
puts $file [join [concat $kept $summary] \n]
close $file
puts "report_paths: wrote $prefix.rpt, $worst_file and $summary_file"
puts "report_paths: $name done"
