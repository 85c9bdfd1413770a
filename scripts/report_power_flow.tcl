# Workload power of the final layout

proc fail {message} {
    puts "report_power_flow: FAIL $message"
    error "report_power_flow: $message"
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

# Name the level of the dump that holds the design
set saif_scope peq_tb/dut
if {[info exists ::env(POWER_SAIF_SCOPE)] && $::env(POWER_SAIF_SCOPE) ne ""} {
    set saif_scope $::env(POWER_SAIF_SCOPE)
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
puts "report_power_flow: extracting the routed wires"
read_parasitics

# Run the core clock at the period of the workload
# Pins read from the dump keep their own rates, but the clock tree and every pin whose
# activity is propagated count transitions per clk period. pclk keeps its 25 ns.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
puts [format "report_power_flow: clk %.3f ns, pclk %.3f ns" \
    [get_property [get_clocks clk] period] [get_property [get_clocks pclk] period]]

# Annotate the ports
puts "report_power_flow: reading $saif_file under $saif_scope"
read_saif -scope $saif_scope $saif_file

# Read every signal of the dump under its flat name
# The netlist is flat, and its registers, clock gates and memories keep the RTL path with
# dots (u_fir.operand[269]$_DFF_PP0_ drives the net u_fir.operand[269]), so read_saif
# finds none of them under the dump's hierarchy. The dump is therefore read here, and the
# pins of those cells are written to a second file under their netlist names.
proc unescape {name} {
    regsub -all {\\(.)} $name {\1}
}

set scope_path [split $saif_scope /]
set scope_depth [llength $scope_path]
set signals [dict create]
set header {}
set stack {}
set in_net 0
set file [open $saif_file]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend stack [unescape $name]
    } elseif {$line eq "(NET"} {
        set in_net 1
    } elseif {$line eq ")"} {
        if {$in_net} {
            set in_net 0
        } else {
            set stack [lrange $stack 0 end-1]
        }
    } elseif {$in_net} {
        if {![regexp {^\((\S+)\s.*\(T0\s+(\d+)\).*\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> name low high toggles]} {
            fail "cannot read the dump's line: $line"
        }
        if {[llength $stack] >= $scope_depth && [lrange $stack 0 [expr {$scope_depth - 1}]] eq $scope_path} {
            set path [concat [lrange $stack $scope_depth end] [list [unescape $name]]]
            dict set signals [join $path .] [list $low $high $toggles]
        }
    } elseif {[regexp {^\((TIMESCALE|DURATION)\s} $line]} {
        lappend header $line
    }
}
close $file
if {[llength $header] != 2} {
    fail "no TIMESCALE and DURATION in $saif_file"
}
puts "report_power_flow: [dict size $signals] signal bits under $saif_scope"

# Write a SAIF name with every character but letters, digits and underscores escaped
proc escape {name} {
    regsub -all {[^A-Za-z0-9_]} $name {\\&}
}

# Find the signal that each register holds
set registers {}
set unnamed_registers 0
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[regexp {^(.+)\$_[A-Za-z0-9_]+$} $name -> signal]} {
        lappend registers $register $signal
    } else {
        incr unnamed_registers
    }
}

# Number the bits of vectors whose lowest bit is not 0
# The simulator's SAIF writer numbers the bits of every vector from 0, so [11:1] appears
# as [10:0], where the netlist keeps the RTL numbers. A vector whose register bits do not
# all appear in the dump is shifted until its highest bits meet, if all then fit.
set dump_bits [dict create]
dict for {path values} $signals {
    if {[regexp {^(.+)\[(\d+)\]$} $path -> base index]} {
        dict lappend dump_bits $base $index
    }
}
set register_bits [dict create]
foreach {register signal} $registers {
    if {[regexp {^(.+)\[(\d+)\]$} $signal -> base index]} {
        dict lappend register_bits $base $index
    }
}
set shifts [dict create]
dict for {base indices} $register_bits {
    if {![dict exists $dump_bits $base]} {
        continue
    }
    set dumped [dict get $dump_bits $base]
    set outside 0
    foreach index $indices {
        if {$index ni $dumped} {
            incr outside
        }
    }
    if {$outside == 0} {
        continue
    }
    set shift [expr {[tcl::mathfunc::max {*}$indices] - [tcl::mathfunc::max {*}$dumped]}]
    set fits 1
    foreach index $indices {
        if {($index - $shift) ni $dumped} {
            set fits 0
        }
    }
    if {$fits} {
        dict set shifts $base $shift
        puts "report_power_flow: $base is numbered from 0 in the dump, its bits are shifted by $shift"
    }
}

# Match register outputs to the signals they hold
# An output whose name ends in _N holds the complement, so its high and low times swap.
set cell_activity [dict create]
set register_outputs 0
set matched_outputs 0
set missing {}
foreach {register signal} $registers {
    set name [get_full_name $register]
    if {[regexp {^(.+)\[(\d+)\]$} $signal -> base index] && [dict exists $shifts $base]} {
        set signal "$base\[[expr {$index - [dict get $shifts $base]}]\]"
    }
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
        incr register_outputs
        set port [get_property $pin lib_pin_name]
        if {![dict exists $signals $signal]} {
            lappend missing $name
            continue
        }
        lassign [dict get $signals $signal] low high toggles
        if {[string match *_N $port]} {
            dict set cell_activity $name $port [list $high $low $toggles]
        } else {
            dict set cell_activity $name $port [list $low $high $toggles]
        }
        incr matched_outputs
    }
}

# Match the pins of cells that the RTL instantiates itself
# Clock gates and memories keep their RTL instance names, and the dump holds their pins.
set instances [dict create]
foreach path [dict keys $signals] {
    set dot [string last . $path]
    if {$dot > 0} {
        dict lappend instances [string range $path 0 [expr {$dot - 1}]] [string range $path [expr {$dot + 1}] end]
    }
}
set instance_pins 0
dict for {instance ports} $instances {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $instance]]
    if {[llength $cell] != 1 || [get_property $cell is_hierarchical]} {
        continue
    }
    set cell_ports [lmap pin [get_pins -of_objects $cell] {get_property $pin lib_pin_name}]
    foreach port $ports {
        if {$port in $cell_ports} {
            dict set cell_activity $instance $port [dict get $signals $instance.$port]
            incr instance_pins
        }
    }
}

# Read the matched pins
set cell_saif [file rootname $saif_file]_cells.saif
set file [open $cell_saif w]
puts $file "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )"
puts $file [join $header \n]
puts $file " (INSTANCE peq_top"
dict for {instance ports} $cell_activity {
    puts $file "  (INSTANCE [escape $instance]\n   (NET"
    dict for {port values} $ports {
        lassign $values low high toggles
        puts $file "    ([escape $port] (T0 $low) (T1 $high) (TZ 0) (TX 0) (TB 0) (TC $toggles))"
    }
    puts $file "   )\n  )"
}
puts $file " )\n)"
close $file
puts "report_power_flow: matched $matched_outputs of $register_outputs register outputs and $instance_pins pins of clock gates and memories, written to $cell_saif"
read_saif -scope peq_top $cell_saif

# Print a result and keep it for the report
set summary {}
proc say {line} {
    global summary
    puts "report_power_flow: $line"
    lappend summary $line
}

# Count the pins by the source of their activity
# A propagated output that changes more than twice a clk period is a case that a zero-delay
# simulation never gives, so their number shows how far propagation overstates activity.
set origins [dict create]
set fast_outputs 0
set limit [expr {2.0 / ($period * 1e-9)}]
foreach instance [get_cells *] {
    foreach pin [get_pins -of_objects $instance] {
        lassign [get_property $pin activity] density duty origin
        dict incr origins $origin
        if {$origin eq "propagated" && $density > $limit && [get_property $pin direction] eq "output"} {
            incr fast_outputs
        }
    }
}
set annotated_outputs 0
foreach {register signal} $registers {
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
        if {[lindex [get_property $pin activity] 2] eq "saif"} {
            incr annotated_outputs
        }
    }
}
set ports_annotated 0
set port_count 0
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output bidirect} || [get_full_name $port] in {clk pclk}} {
        continue
    }
    incr port_count
    if {[lindex [get_property $port activity] 2] eq "saif"} {
        incr ports_annotated
    }
}
set pin_count [tcl::mathop::+ {*}[dict values $origins]]
set counts {}
foreach origin [lsort [dict keys $origins]] {
    lappend counts "$origin [dict get $origins $origin]"
}
say "ports annotated $ports_annotated of $port_count, besides clk and pclk, which take their clocks"
say [format "register outputs annotated %d of %d (%.1f%%), %d registers without an RTL name (spares and memories)" \
    $annotated_outputs $register_outputs [expr {$register_outputs ? 100.0 * $annotated_outputs / $register_outputs : 0.0}] \
    $unnamed_registers]
say [format "pins of cells annotated %d of %d (%.1f%%), by source: %s" [dict get $origins saif] $pin_count \
    [expr {100.0 * [dict get $origins saif] / $pin_count}] [join $counts {, }]]
say "propagated cell outputs over two transitions a clk period: $fast_outputs"
foreach name [lrange $missing 0 9] {
    puts "report_power_flow: no signal in the dump for $name"
}

# Judge the annotation
# Nearly every register keeps its RTL name, so a low share means that the scope or the
# names of the dump do not fit the netlist, and the figure would rest on default activities.
set least_share 0.9
if {$register_outputs == 0 || $annotated_outputs < $least_share * $register_outputs} {
    fail "only $annotated_outputs of $register_outputs register outputs took an activity from $saif_file"
}
if {$ports_annotated < $port_count} {
    fail "only $ports_annotated of $port_count ports took an activity from $saif_file under $saif_scope"
}

# Report the power
with_output_to_variable power_text {report_power -digits 4}
set power_lines [split $power_text \n]
if {![regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} [lsearch -inline -regexp $power_lines {^Total\s}] -> internal switching leakage total]} {
    fail "no total in the power report"
}
set groups {}
foreach group {Sequential Combinational Clock Macro} {
    if {[regexp {^\S+\s+\S+\s+\S+\s+\S+\s+(\S+)} [lsearch -inline -regexp $power_lines "^$group\\s"] -> group_total]} {
        lappend groups [format "%s %.3f" [string tolower $group] [expr {1000.0 * $group_total}]]
    }
}
say "groups in mW: [join $groups {, }]"
say [format "internal %.3f mW, switching %.3f mW, leakage %.4f mW" \
    [expr {1000.0 * $internal}] [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}]]
say [format "total %.3f mW at clk %s ns, a flow figure" [expr {1000.0 * $total}] $period]

# Write the report
set report_file [format "%s/reports/power_flow_%s.rpt" $build $period]
set file [open $report_file w]
puts $file "Flow figure of the workload power: $database at the typical corner, clk $period ns"
puts $file "Activity of the RTL from $saif_file, for registers, clock gates and memories through $cell_saif"
puts $file ""
puts $file [join $summary \n]
puts $file ""
puts $file $power_text
close $file
puts "report_power_flow: wrote $report_file"
