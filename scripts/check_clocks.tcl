# Clock tree check

set stage_input $::env(CHECK_STAGE)
set sdc_mode $::env(CHECK_MODE)
set corners [list $::env(CHECK_CORNER)]
set ::clock_tree_built 1
set name "$sdc_mode $corners"
puts "check_clocks: reading $stage_input with the $sdc_mode constraints at the $corners corner"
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

# Midway between the early and late arrival of a rising clock edge
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "check_clocks: no clock arrives at [get_full_name $pin]"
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

set over 0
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
        error "check_clocks: the $clock tree reaches no register"
    }

    # Print insertion delay and skew
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    puts [format "check_clocks: %s %s: %d registers, insertion delay %.3f ns mean, %.3f to %.3f ns, skew %.3f ns" \
        $name $clock [llength $register_times] $mean [tcl::mathfunc::min {*}$register_times] \
        [tcl::mathfunc::max {*}$register_times] [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]]
    if {[dict size $port_times]} {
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
    }
    dict for {memory time} $memory_times {
        puts [format "check_clocks: %s %s: memory %s clock at %.3f ns, %.3f ns ahead of the register mean" \
            $name $clock $memory $time [expr {$mean - $time}]]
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

if {$over > 0} {
    error "check_clocks: $over clock tree pins are over their slew limit in $name"
}
puts "check_clocks: $name done"
