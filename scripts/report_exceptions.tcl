# Timing exceptions of one mode

proc fail {message} {
    puts "report_exceptions: FAIL $message"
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
puts "report_exceptions: reading $stage_input with $sdc_file at the $corners corner"
if {[catch {source flow/lib/open.tcl} message]} {
    fail "cannot open $stage_input in $sdc_mode at $corners: $message"
}
source flow/lib/parasitics.tcl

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
    puts "report_exceptions: reading $spef"
} else {
    puts "report_exceptions: extracting the wires of $stage_input"
}
if {[catch {read_parasitics $spef_folder} message]} {
    fail "cannot read the parasitics: $message"
}

# Split the constraints into commands
# Continued lines are joined. A section is a paragraph that opens with a comment, and the
# comment lines right above a command give its reason.
set kinds {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_disable_timing}
set file [open $sdc_file]
set lines [split [read $file] \n]
close $file
set exceptions {}
set section ""
set reason {}
set paragraph_start 1
for {set index 0} {$index < [llength $lines]} {incr index} {
    set number [expr {$index + 1}]
    set text [lindex $lines $index]
    while {[string index $text end] eq "\\" && $index + 1 < [llength $lines]} {
        incr index
        set text "[string range $text 0 end-1] [string trim [lindex $lines $index]]"
    }
    set text [string trim $text]
    if {$text eq ""} {
        set section ""
        set reason {}
        set paragraph_start 1
        continue
    }
    if {[string index $text 0] eq "#"} {
        set note [string trim [string range $text 1 end]]
        if {$paragraph_start} {
            set section $note
        } else {
            lappend reason $note
        }
        set paragraph_start 0
        continue
    }
    set paragraph_start 0
    set command [lindex [regexp -inline {^[^\s;\[]+} $text] 0]
    if {$command in $kinds} {
        lappend exceptions [dict create line $number kind $command text $text section $section reason [join $reason " "]]
    } elseif {[regexp "\\m([join $kinds |])\\M" $text -> inner]} {
        fail "line $number: cannot read the $inner inside this command: $text"
    }
    set reason {}
}
puts "report_exceptions: [llength $exceptions] exceptions in $sdc_file"

# Check for the crossing section
# Every mode bounds the paths between its two asynchronous clocks in this section.
set crossing_section "Crossings between pclk and clk"
if {[lsearch -exact [lmap exception $exceptions { dict get $exception section }] $crossing_section] < 0} {
    fail "$sdc_file has no exception under the section \"$crossing_section\""
}

# Record an exception's options as the timer sees them
set option_values {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through -group -name -comment}
set option_flags {-setup -hold -rise -fall -start -end -reset_path -ignore_clock_latency -probe
    -asynchronous -logically_exclusive -physically_exclusive -allow_paths}
set allowed_options {
    set_false_path {-setup -hold -rise -fall -reset_path -comment}
    set_max_delay {-rise -fall -ignore_clock_latency -reset_path -probe -comment}
    set_min_delay {-rise -fall -ignore_clock_latency -reset_path -probe -comment}
    set_multicycle_path {-setup -hold -rise -fall -start -end -reset_path -comment}
    set_clock_groups {-name -logically_exclusive -physically_exclusive -asynchronous -allow_paths -comment -group}
    set_disable_timing {-from -to}
}
set point_options {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through}
proc capture_exception {kind args} {
    global option_values option_flags
    incr ::captured
    set options {}
    set words {}
    while {[llength $args]} {
        set args [lassign $args word]
        if {$word in $option_values} {
            if {![llength $args]} {
                error "$word has no value"
            }
            set args [lassign $args value]
            lappend options $word $value
        } elseif {$word in $option_flags} {
            lappend options $word {}
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            error "unknown option $word"
        } else {
            lappend words $word
        }
    }
    set ::capture [list $options $words]
}

# Evaluate each exception with its options captured
# A trace counts the exception commands that run for real on the same line, which the
# capture would miss.
foreach kind $kinds {
    trace add execution $kind enter {apply {{args} {incr ::uncaptured}}}
}
set parsed {}
foreach exception $exceptions {
    dict with exception {
        if {![info complete $text]} {
            fail "line $line: cannot parse $text"
        }
        set ::captured 0
        set ::uncaptured 0
        if {[catch {uplevel #0 "capture_exception [string trimleft $text]"} message]} {
            fail "line $line: cannot read $text: $message"
        }
        if {$::captured != 1 || $::uncaptured != 0} {
            fail "line $line: expected exactly one $kind command in $text"
        }
        lassign $::capture options words
        set points {}
        set flags {}
        set named {}
        foreach {option value} $options {
            if {$kind ne "set_disable_timing" && $option in $point_options} {
                if {![llength $value]} {
                    fail "line $line: $option matches nothing in $text"
                }
                lappend points $option $value
            } elseif {$option ni [dict get $allowed_options $kind]} {
                fail "line $line: $kind takes no $option here: $text"
            } elseif {$option in $option_flags} {
                lappend flags $option
            } else {
                lappend named $option $value
            }
        }
        set expected [dict get {set_false_path 0 set_max_delay 1 set_min_delay 1 set_multicycle_path 1
            set_clock_groups 0 set_disable_timing 1} $kind]
        if {[llength $words] != $expected} {
            fail "line $line: expected $expected value(s) after the options in $text"
        }
        if {$kind in {set_false_path set_max_delay set_min_delay set_multicycle_path} && ![llength $points]} {
            fail "line $line: $kind names no -from, -through or -to: $text"
        }
        if {$kind eq "set_disable_timing" && ![llength [lindex $words 0]]} {
            fail "line $line: set_disable_timing matches nothing: $text"
        }

        # Tell which checks the exception touches
        set sides {max min}
        if {$kind eq "set_max_delay" || ($kind in {set_false_path set_multicycle_path} && "-setup" in $flags && "-hold" ni $flags)} {
            set sides max
        } elseif {$kind eq "set_min_delay" || ($kind in {set_false_path set_multicycle_path} && "-hold" in $flags && "-setup" ni $flags)} {
            set sides min
        } elseif {$kind eq "set_multicycle_path" && "-hold" ni $flags} {
            set sides max
        }
        set edge [expr {"-rise" in $flags ? "_rise" : ("-fall" in $flags ? "_fall" : "")}]
    }
    lappend parsed [dict merge $exception [dict create points $points flags $flags named $named words $words sides $sides edge $edge]]
}
set exceptions $parsed
foreach kind $kinds {
    trace remove execution $kind enter {apply {{args} {incr ::uncaptured}}}
}

# Collect the endpoints of the paths that match some points
# A filter keeps only bounded paths (path) or only others (other).
proc endpoints {sides edge points {filter any}} {
    set found {}
    foreach side $sides {
        foreach end [find_timing_paths -path_delay $side$edge {*}$points -endpoint_path_count 1 -group_path_count 1000000] {
            if {($filter eq "path" && ![$end is_path_delay]) || ($filter eq "other" && [$end is_path_delay])} {
                continue
            }
            dict set found [get_full_name [get_property $end endpoint]] 1
        }
    }
    dict keys $found
}

# Sum up the timing, to see that a taken-back exception is restored whole
proc timing_state {} {
    format "%.6f %.6f %.6f %.6f %d %d" [worst_slack -max] [total_negative_slack -max] \
        [worst_slack -min] [total_negative_slack -min] [llength [endpoints max "" {}]] [llength [endpoints min "" {}]]
}

# Count the timed endpoints
set timed [endpoints {max min} "" {}]
if {![llength $timed]} {
    fail "no timed endpoint in $name"
}
set baseline [timing_state]
puts "report_exceptions: [llength $timed] timed endpoints"

# Count the endpoints that each exception covers
# Bounds and multicycle paths stay timed and are found as they are. A false path, clock group
# or disabled arc hides its paths, so it is taken back for the count and then read again from
# the constraints, and the timing must come back unchanged. A false path is replaced by a wide
# bound on the same points for its count, since the timer offers no command that only removes it.
set covered {}
set rows {}
foreach exception $exceptions {
    dict with exception {
        switch $kind {
            set_max_delay - set_min_delay {
                set ends [endpoints $sides $edge $points path]
            }
            set_multicycle_path {
                set ends [endpoints $sides $edge $points other]
            }
            set_false_path {
                set edge_flags [lsearch -all -inline -regexp $flags {^-(rise|fall)$}]
                if {"max" in $sides} {
                    set_max_delay -reset_path {*}$edge_flags 1000 {*}$points
                }
                if {"min" in $sides} {
                    set_min_delay {*}[expr {"max" in $sides ? "" : "-reset_path"}] {*}$edge_flags -1000 {*}$points
                }
                set ends [endpoints $sides $edge $points path]
                uplevel #0 [regsub {^set_false_path} $text {set_false_path -reset_path}]
                foreach other $exceptions {
                    if {[dict get $other kind] in {set_false_path set_max_delay set_min_delay set_multicycle_path}
                        && [dict get $other points] eq $points} {
                        uplevel #0 [dict get $other text]
                    }
                }
            }
            set_clock_groups {
                set groups {}
                foreach {option value} $named {
                    if {$option eq "-group"} {
                        set clocks {}
                        foreach item $value {
                            lappend clocks {*}[expr {[string match *_p_Clock $item] ? $item : [get_clocks $item]}]
                        }
                        lappend groups $clocks
                    }
                }
                if {[llength $groups] == 1} {
                    lappend groups [lmap clock [all_clocks] { expr {$clock in [lindex $groups 0] ? [continue] : $clock} }]
                }
                set type [lsearch -inline -regexp $flags {^-(asynchronous|logically_exclusive|physically_exclusive)$}]
                if {$type eq ""} {
                    fail "line $line: set_clock_groups names no kind of group: $text"
                }
                if {"-allow_paths" ni $flags} {
                    if {[dict exists $named -name]} {
                        unset_clock_groups $type -name [dict get $named -name]
                    } else {
                        unset_clock_groups $type -all
                    }
                }
                set found {}
                foreach launch $groups {
                    foreach capture $groups {
                        if {$launch ne $capture && [llength $launch] && [llength $capture]} {
                            foreach pin [endpoints $sides "" [list -from $launch -to $capture]] {
                                dict set found $pin 1
                            }
                        }
                    }
                }
                set ends [dict keys $found]
                if {"-allow_paths" ni $flags} {
                    foreach other $exceptions {
                        if {[dict get $other kind] eq "set_clock_groups" && ([dict exists $named -name] ? [dict get $other line] == $line
                            : [string match *$type* [dict get $other text]])} {
                            uplevel #0 [dict get $other text]
                        }
                    }
                }
            }
            set_disable_timing {
                set inputs {}
                set outputs {}
                foreach object [lindex $words 0] {
                    if {![regexp {_p_(\w+)$} $object -> type]} {
                        fail "line $line: cannot tell what $object is in $text"
                    }
                    switch $type {
                        Pin - Port {
                            lappend outputs $object
                        }
                        Instance - LibertyCell {
                            set cells [expr {$type eq "Instance" ? $object : [get_cells -quiet -filter "ref_name == [get_name $object]" *]}]
                            foreach cell $cells {
                                if {[dict exists $named -from]} {
                                    lappend inputs {*}[get_pins -quiet [get_full_name $cell]/[dict get $named -from]]
                                }
                                if {[dict exists $named -to]} {
                                    lappend outputs {*}[get_pins -quiet [get_full_name $cell]/[dict get $named -to]]
                                } else {
                                    lappend outputs {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
                                }
                            }
                        }
                        default {
                            fail "line $line: cannot count paths through a $type in $text"
                        }
                    }
                }
                if {![llength $outputs]} {
                    fail "line $line: set_disable_timing reaches no pin: $text"
                }
                set through [list -through $outputs]
                if {[llength $inputs]} {
                    set through [list -through $inputs -through $outputs]
                }
                uplevel #0 [regsub {^set_disable_timing} $text unset_disable_timing]
                set ends [endpoints $sides "" $through]
                uplevel #0 $text
            }
        }
        if {$kind in {set_false_path set_clock_groups set_disable_timing}} {
            set state [timing_state]
            if {$state ne $baseline} {
                fail "line $line: the timing changed after $kind was read again ($baseline before, $state after)"
            }
        }
        set side [dict get {max setup min hold {max min} both} $sides]
        puts "report_exceptions: line $line $kind covers [llength $ends] endpoints ($side)"
        if {![llength $ends]} {
            fail "line $line: $text covers no endpoint in $name"
        }
        foreach pin $ends {
            dict set covered $pin 1
        }
        lappend rows [list $line $side [llength $ends] $section $text $reason]
    }
}

# Write the table
set report_folder $build/reports/exceptions
file mkdir $report_folder
set report_file $report_folder/[file rootname $stage_input]_${sdc_mode}_$corners.rpt
set table {}
lappend table "Exceptions of $sdc_file on $stage_input at the $corners corner" ""
lappend table [format "%5s  %-6s  %9s  %s" Line Checks Endpoints "Exception and reason"]
set last_section ""
foreach row $rows {
    lassign $row line side count section text reason
    if {$section ne $last_section} {
        lappend table "" $section
        set last_section $section
    }
    lappend table [format "%5d  %-6s  %9d  %s" $line $side $count $text]
    lappend table [format "%5s  %-6s  %9s  %s" "" "" "" [expr {$reason eq "" ? "(no reason given)" : $reason}]]
}
set in_timed 0
foreach pin $timed {
    incr in_timed [dict exists $covered $pin]
}
lappend table "" "Timed endpoints: [llength $timed]"
lappend table [format "Timed endpoints under at least one exception: %d (%.1f%%)" $in_timed [expr {100.0 * $in_timed / [llength $timed]}]]
if {[dict size $covered] > $in_timed} {
    lappend table "Endpoints that the exceptions leave untimed: [expr {[dict size $covered] - $in_timed}]"
}
set file [open $report_file w]
puts $file [join $table \n]
close $file
puts [join $table \n]
puts "report_exceptions: wrote $report_file"
puts "report_exceptions: $name done"
