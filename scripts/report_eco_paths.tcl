# Paths of a metal-only change

set stage_input $::env(REPORT_STAGE)
set corners {slow fast}
set modes {func shift}
set ::clock_tree_built 1
source flow/lib/open.tcl
source flow/lib/parasitics.tcl
read_parasitics
puts "report_eco_paths: reading $build/$stage_input"

# Read the used spares and their functions
set list_file $::env(SPARE_ECO_LIST)
if {![file exists $list_file]} {
    error "report_eco_paths: no list of used spares at $list_file"
}
set handle [open $list_file]
set functions {}
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign [split $line \t] group spare master function
    dict set functions $spare [list $group $function]
}
close $handle
if {[dict size $functions] == 0} {
    error "report_eco_paths: $list_file names no used spare"
}

# Give the worst path of a scene as slack, start and end
proc worst {scene delay args} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return [list "" "" ""]
    }
    set path [lindex $paths 0]
    set start [get_full_name [[lindex [get_property $path points] 0] pin]]
    list [format "%+.3f" [expr {[$path slack] * 1e9}]] $start [get_full_name [get_property $path endpoint]]
}

# Time every path through each used spare's output, and into each used flop's inputs
set report [open $build/reports/eco_paths.rpt w]
puts $report [format "%-24s %-6s %-34s %-11s %-9s %-9s %s" spare group function scene setup hold "worst setup path"]
set worst_setup {}
set worst_hold {}
dict for {spare entry} $functions {
    lassign $entry group function
    set inst [get_cells $spare]
    set specs {}
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        lappend specs [list -through $pin]
    }
    if {[get_pins -quiet $spare/RESET_B] ne ""} {
        lappend specs [list -to [get_pins "$spare/D $spare/SCD $spare/RESET_B"]]
    }
    foreach scene $scenes {
        set setup ""
        set hold ""
        set path ""
        foreach spec $specs {
            lassign [worst $scene max {*}$spec] slack start end
            if {$slack ne "" && ($setup eq "" || $slack < $setup)} {
                set setup $slack
                set path "$start -> $end"
            }
            lassign [worst $scene min {*}$spec] slack
            if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
                set hold $slack
            }
        }
        foreach {kind value} [list setup $setup hold $hold] {
            set name worst_$kind
            if {$value ne "" && (![dict exists [set $name] $scene] || $value < [lindex [dict get [set $name] $scene] 0])} {
                dict set $name $scene [list $value $spare]
            }
        }
        puts $report [format "%-24s %-6s %-34s %-11s %-9s %-9s %s" $spare $group $function $scene \
            [expr {$setup eq "" ? "none" : $setup}] [expr {$hold eq "" ? "none" : $hold}] $path]
    }
}
close $report

# Print the worst of each scene
foreach scene $scenes {
    lassign [dict get $worst_setup $scene] setup setup_spare
    lassign [dict get $worst_hold $scene] hold hold_spare
    puts "report_eco_paths: $scene through the [dict size $functions] used spares: setup $setup ns ($setup_spare), hold $hold ns ($hold_spare)"
    puts [format "report_eco_paths: %s whole layout: setup %+.3f ns, hold %+.3f ns" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts "report_eco_paths: table in $build/reports/eco_paths.rpt"
