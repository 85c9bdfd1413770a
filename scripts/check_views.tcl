# Read-back of the hand-off views

# Read the settings of the design, release 5.0's unless the build names another
set flow_folder flow/peq
if {[info exists ::env(PEQ_FLOW)] && $::env(PEQ_FLOW) ne ""} {
    set flow_folder $::env(PEQ_FLOW)
}
source $flow_folder/setup.tcl
set build build/flow
if {[info exists ::env(PEQ_BUILD)]} {
    set build $::env(PEQ_BUILD)
}
set views $build/views
# Release 5.0's abstract of peq, read from its commit by make, or the committed one
set released_lef views/peq_top.lef
if {[info exists ::env(RELEASED_LEF)] && $::env(RELEASED_LEF) ne ""} {
    set released_lef $::env(RELEASED_LEF)
}
set check_threads 3
if {[info exists ::env(CHECK_THREADS)]} {
    set check_threads $::env(CHECK_THREADS)
}
set_thread_count $check_threads
set script [info script]
set failures 0

proc say {text} {
    puts "check_views: $text"
}

proc fail {text} {
    incr ::failures
    say "FAIL $text"
}

# Run a reading command and fail on any warning or error that it prints
proc read_view {label command} {
    with_output_to_variable messages {set status [catch $command result]}
    set problems [lsearch -all -inline -regexp [split $messages \n] {\[(WARNING|ERROR) }]
    if {$status} {
        lappend problems $result
    }
    foreach problem $problems {
        fail "$label: $problem"
    }
    return [expr {[llength $problems] == 0}]
}

# Name the interface of a port
proc port_group {port} {
    set name [regsub {\[\d+\]$} $port ""]
    if {$name in {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr}} {
        return APB
    }
    if {$name in {scan_en test_mode scan_in scan_out}} {
        return scan
    }
    return $name
}

# Count things in words
proc counted {count thing} {
    return "$count $thing[expr {$count == 1 ? "" : "s"}]"
}

# Area covered by rectangles of x0 y0 x1 y1, in um2, overlaps counted once
proc covered_area {boxes} {
    set edges [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set area 0.0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans [lmap box $boxes {
            lassign $box x0 y0 x1 y1
            expr {$x0 <= $left && $x1 >= $right ? [list $y0 $y1] : [continue]}
        }]
        set length 0.0
        set reach ""
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            if {$reach eq "" || $y0 > $reach} {
                set length [expr {$length + $y1 - $y0}]
                set reach $y1
            } elseif {$y1 > $reach} {
                set length [expr {$length + $y1 - $reach}]
                set reach $y1
            }
        }
        set area [expr {$area + $length * ($right - $left)}]
    }
    return $area
}

# Largest late arrival at each port, in ns
proc late_arrivals {ports} {
    set arrivals {}
    foreach port [get_ports $ports] {
        dict set arrivals [get_name $port] [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
    }
    return $arrivals
}

# Each timing reading runs in a session of its own, with one corner loaded
if {[info exists ::env(CHECK_VIEWS_PART)]} {
    lassign $::env(CHECK_VIEWS_PART) part corner mode
    switch $part {
        netlist {
            # Link the netlist against the kit's cells and memory
            read_lef $tech_lef
            read_lef $cell_lef
            foreach lef $sram_lef {
                read_lef $lef
            }
            read_liberty $cell_lib($corner)
            foreach library $sram_lib($corner) {
                read_liberty $library
            }
            if {![read_view "netlist" [list read_verilog $views/$design.v]] || ![read_view "link" [list link_design $design]]} {
                exit 1
            }
            set instances [get_cells *]
            set types {}
            foreach instance $instances {
                dict incr types [get_property $instance ref_name]
            }
            set unresolved {}
            foreach type [dict keys $types] {
                if {![llength [get_lib_cells -quiet */$type]]} {
                    lappend unresolved $type
                }
            }
            if {$mode eq "func"} {
                say [format "%s netlist: %d instances of %d cells, %d without a model" \
                    $corner [llength $instances] [dict size $types] [llength $unresolved]]
            }
            if {[llength $unresolved]} {
                fail "$corner netlist: no model for [join $unresolved {, }]"
            }

            # Pass on the instances and the ports that reach no cell
            if {$corner eq "slow" && $mode eq "func"} {
                foreach instance [[ord::get_db_block] getInsts] {
                    puts "check_views_data: [list instance [$instance getName] [[$instance getMaster] getName]]"
                }
                foreach term [[ord::get_db_block] getBTerms] {
                    set net [$term getNet]
                    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
                        puts "check_views_data: [list unconnected [$term getName]]"
                    }
                }
            }

            # Annotate the parasitics
            # A net that has a driver and no load has no wire, so the SPEF has nothing for it.
            read_view "$corner SPEF" [list read_spef $views/${design}_$corner.spef]
            if {$mode eq "func"} {
                with_output_to_variable report {report_parasitic_annotation -report_unannotated}
                set unannotated {}
                set partial {}
                set list ""
                set counted 0
                foreach line [split $report \n] {
                    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
                        set list unannotated
                        incr counted
                    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
                        set list partial
                        incr counted
                    } elseif {$list ne "" && [string trim $line] ne ""} {
                        lappend $list [string trim $line]
                    }
                }
                if {$counted != 2} {
                    fail "$corner SPEF: the annotation report could not be read"
                }
                set loaded {}
                set loadless 0
                foreach driver $unannotated {
                    set net [get_nets -of_objects [get_pins $driver]]
                    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
                    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
                    if {[llength $loads] + [llength $outputs]} {
                        lappend loaded [get_full_name $net]
                    } else {
                        incr loadless
                    }
                }
                set nets [llength [get_nets *]]
                say [format "%s SPEF: %d of %d nets annotated, %d without a load, %d loaded nets missing, %d partly annotated" \
                    $corner [expr {$nets - [llength $unannotated]}] $nets $loadless [llength $loaded] [llength $partial]]
                if {[llength $loaded] || [llength $partial]} {
                    fail "$corner SPEF: no parasitics for [join [lrange [concat $loaded $partial] 0 4] {, }]"
                }
            }

            # Read the hand-off constraints on the netlist alone
            set ::clock_tree_built 1
            if {![read_view "$mode SDC" [list read_sdc $views/${design}_$mode.sdc]]} {
                exit 1
            }

            # Take the clock arrival at the reference register of each clock
            set file [open $views/${design}_$mode.sdc]
            set text [read $file]
            close $file
            set references {}
            foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
                dict set references $clock $pin 1
            }
            if {![dict size $references]} {
                fail "$corner $mode SDC: no reference registers"
            }
            set arrivals {}
            dict for {clock pins} $references {
                if {[dict size $pins] != 1} {
                    fail "$corner $mode SDC: $clock has [dict size $pins] reference registers"
                    continue
                }
                set pin [dict keys $pins]
                with_output_to_variable report [list report_arrival -digits 6 [get_pins $pin]]
                if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
                    fail "$corner $mode: no arrival of $clock at $pin"
                    continue
                }
                puts "check_views_data: latency $clock $early $late"
                lappend arrivals [format "%s at %.3f to %.3f ns" $clock $early $late]
            }
            say "$corner netlist: $mode SDC reads alone, and its reference registers take [join $arrivals { and }]"

            # Take the worst setup and hold slack at each input, timed flat
            if {$mode eq "func"} {
                foreach port [all_inputs -no_clocks] {
                    puts "check_views_data: [list input [get_name $port] [get_property $port slack_max] [get_property $port slack_min]]"
                }
            }
        }
        top {
            # Read the block's model, and the kit's cells that the constraints name as drivers
            read_liberty $cell_lib($corner)
            if {![read_view "$corner Liberty" [list read_liberty $views/${design}_$corner.lib]]} {
                exit 1
            }

            # Instantiate the block in a top with the same ports
            set ports {}
            foreach pin [get_lib_pins ${design}_$corner/$design/*] {
                set name [get_name $pin]
                set msb -1
                if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
                    set msb $bit
                }
                if {[dict exists $ports $name]} {
                    set msb [expr {max($msb, [lindex [dict get $ports $name] 1])}]
                }
                dict set ports $name [list [get_property $pin direction] $msb]
            }
            puts "check_views_data: pins [lsort [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]]"
            file mkdir $build/check_views
            set top $build/check_views/top_$corner.v
            set file [open $top w]
            puts $file "module views_top ([join [dict keys $ports] {, }]);"
            dict for {name info} $ports {
                lassign $info direction msb
                puts $file "    $direction [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]$name;"
            }
            puts $file "    $design block ([join [lmap name [dict keys $ports] {string cat .$name ($name)}] {, }]);"
            puts $file "endmodule"
            close $file
            read_verilog $top
            link_design views_top

            # Constrain the top with the hand-off budgets
            # The budgets count from the clock arrival at a reference register inside the block. The
            # top's clocks reach the block's clock pins at the port edge, so each port delay is moved
            # by that arrival, as the netlist reading measured it. The model is written without
            # derates, so the hand-off derates are kept and act on its arcs as the chip's own would.
            # The bound to scan_out is left out, because it leaves the block's clock tree out while
            # the model's arc includes it.
            set latency $::env(CHECK_VIEWS_LATENCY)
            set file [open $views/${design}_$mode.sdc]
            set text [string map [list "\\\n" " "] [read $file]]
            close $file
            set delay {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)? -add_delay -reference_pin \[get_pins \{[^\}]*\}\] (.*)$}
            set kept {}
            foreach line [split $text \n] {
                if {[regexp $delay $line -> command value clock side ports]} {
                    lassign [dict get $latency $clock] early late
                    foreach side [expr {$side eq "" ? {-min -max} : $side}] {
                        if {$command eq "set_input_delay"} {
                            set value_moved [expr {$value + ($side eq "-max" ? $late : $early)}]
                        } else {
                            set value_moved [expr {$value - ($side eq "-max" ? $early : $late)}]
                        }
                        lappend kept [format "%s %.4f -clock \[get_clocks {%s}\] %s -add_delay %s" $command $value_moved $clock $side $ports]
                    }
                } elseif {![regexp {^(current_design|set_max_delay .* -to \[(list )?\[get_ports)} $line]} {
                    lappend kept $line
                }
            }
            set constraints $build/check_views/top_${mode}_$corner.sdc
            set file [open $constraints w]
            puts $file [join $kept \n]
            close $file
            if {![read_view "$mode SDC on the top" [list read_sdc $constraints]]} {
                exit 1
            }

            # Time every port against its budget
            set worst {}
            set untimed {}
            set misses {}
            foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
                foreach port [lsort [lmap port $ports {get_name $port}]] {
                    set timed 0
                    foreach {side property} {setup slack_max hold slack_min} {
                        set slack [get_property [get_ports $port] $property]
                        if {$slack eq "" || $slack > 1e6} {
                            continue
                        }
                        set timed 1
                        if {![dict exists $worst $direction $side] || $slack < [lindex [dict get $worst $direction $side] 0]} {
                            dict set worst $direction $side [list $slack $port]
                        }
                        if {$slack < 0} {
                            dict lappend misses "$direction $side" $port
                        }
                    }
                    if {!$timed} {
                        lappend untimed $port
                    }
                }
            }
            if {$mode eq "func"} {
                foreach port [all_inputs -no_clocks] {
                    puts "check_views_data: [list input [get_name $port] [get_property $port slack_max] [get_property $port slack_min]]"
                }
            }
            set figures [list "[expr {[llength [all_inputs -no_clocks]] + [llength [all_outputs]] - [llength $untimed]}] ports timed"]
            dict for {direction sides} $worst {
                dict for {side found} $sides {
                    lappend figures [format "%s %s %+.3f ns (%s)" $direction $side {*}$found]
                }
            }
            say "$corner $mode top: [join $figures {, }]"
            dict for {check ports} $misses {
                fail "$corner $mode top: $check missed at [llength $ports] ports, such as [join [lrange $ports 0 2] {, }]"
            }
            if {[llength $untimed]} {
                say "$corner $mode top: no timed path at [join $untimed {, }]"
            }

            # Take the clock-to-output of the data outputs
            if {$mode eq "func"} {
                dict for {port arrival} [late_arrivals {tx_out_data[*] rp_out_data[*]}] {
                    puts "check_views_data: arrival $port $arrival"
                }
            }
        }
        flat {
            # Time the final layout flat with its extracted parasitics, as the final report does
            set stage_input 6_final.odb
            set corners [list $corner]
            set ::clock_tree_built 1
            source flow/lib/open.tcl
            set_thread_count $check_threads
            source flow/lib/parasitics.tcl
            read_parasitics
            dict for {port arrival} [late_arrivals {tx_out_data[*] rp_out_data[*]}] {
                puts "check_views_data: arrival $port $arrival"
            }
            if {$corner eq "slow"} {
                foreach instance [[ord::get_db_block] getInsts] {
                    puts "check_views_data: [list instance [$instance getName] [[$instance getMaster] getName]]"
                }
            }
        }
        abstract {
            # Measure an abstract alone, since the release 5.0 one may name the same macro
            lassign $::env(CHECK_VIEWS_PART) part lef macro
            read_lef $tech_lef
            if {![read_view "LEF $lef" [list read_lef $lef]]} {
                exit 1
            }
            set master [[ord::get_db] findMaster $macro]
            if {$master eq "NULL"} {
                fail "LEF $lef: no macro $macro"
                exit 1
            }
            set units [[ord::get_db_tech] getDbUnitsPerMicron]
            puts "check_views_data: size [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]"
            foreach term [$master getMTerms] {
                set boxes {}
                foreach pin [$term getMPins] {
                    foreach box [$pin getGeometry] {
                        if {[$box getTechLayer] ne "NULL"} {
                            lappend boxes [[$box getTechLayer] getName]
                        }
                    }
                }
                puts "check_views_data: [list pin [$term getName] [$term getSigType] [lsort -unique $boxes] [llength $boxes]]"
            }
            set layers {}
            foreach box [$master getObstructions] {
                if {[$box getTechLayer] eq "NULL"} {
                    continue
                }
                dict lappend layers [[$box getTechLayer] getName] \
                    [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
            }
            dict for {layer boxes} $layers {
                puts "check_views_data: [list obstruction $layer [llength $boxes] [covered_area $boxes]]"
            }
        }
    }
    exit [expr {$failures > 0}]
}

# Run one reading in its own session and pass its findings on
proc run_part {args} {
    global script
    set ::env(CHECK_VIEWS_PART) $args
    set status [catch {exec [info nameofexecutable] -exit $script 2>@1} output]
    unset ::env(CHECK_VIEWS_PART)
    set data {}
    set failed 0
    foreach line [split $output \n] {
        if {[regexp {^check_views_data: (.*)$} $line -> item]} {
            lappend data $item
        } elseif {[string match "check_views: *" $line]} {
            puts $line
            if {[string match "check_views: FAIL *" $line]} {
                incr ::failures
                incr failed
            }
        }
    }
    if {$status && !$failed} {
        fail "the [join $args] reading stopped: [string range [join [lrange [split $output \n] end-2 end] { / }] 0 300]"
    }
    return $data
}

# Find every view
set inputs [list $views/$design.lef $views/$design.v $views/${design}_func.sdc $views/${design}_shift.sdc \
    $build/6_final.gds $build/6_final.odb]
foreach corner {slow fast} {
    lappend inputs $views/${design}_$corner.lib $views/${design}_$corner.spef
}
foreach path $inputs {
    if {![file exists $path]} {
        fail "no $path"
    }
}
if {$failures} {
    say "FAIL, $failures findings"
    exit 1
}

# Read the abstract
read_lef $tech_lef
read_view "LEF" [list read_lef $views/$design.lef]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "LEF: no macro $design"
    say "FAIL, $failures findings"
    exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_size [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
set lef_pins {}
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                dict lappend lef_pins [$term getName] [list [$layer getName] \
                    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]]
            }
        }
    }
}
say [format "LEF: %s is %.2f x %.2f um with %d pins" $design {*}$lef_size [dict size $lef_pins]]

# Read the outline and pin labels of the layout
set status [catch {exec klayout -zz -r scripts/gds_pins.py -rd gds_file=$build/6_final.gds \
    -rd layer_map=$kit/sg13g2.map 2>@1} output]
set gds_outline {}
set gds_pins {}
foreach line [split $output \n] {
    if {[regexp {^gds: outline (\S+) (\S+) (\S+) (\S+)$} $line -> x0 y0 x1 y1]} {
        set gds_outline [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^gds: pin (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x y under]} {
        dict lappend gds_pins $name [list $layer $x $y $under]
    }
}
if {$status || [llength $gds_outline] != 4} {
    fail "GDS: could not be read: [join [lrange [split $output \n] end-3 end] { / }]"
} else {
    say [format "GDS: outline %.2f x %.2f um at %.2f %.2f, %d pin labels" [expr {[lindex $gds_outline 2] - [lindex $gds_outline 0]}] \
        [expr {[lindex $gds_outline 3] - [lindex $gds_outline 1]}] {*}[lrange $gds_outline 0 1] [dict size $gds_pins]]
}

# Compare the cell size, the pins and their layers of LEF and GDS
if {[llength $gds_outline] == 4} {
    lassign $gds_outline x0 y0 x1 y1
    if {abs($x0) > 0.001 || abs($y0) > 0.001 || abs($x1 - [lindex $lef_size 0]) > 0.001 || abs($y1 - [lindex $lef_size 1]) > 0.001} {
        fail [format "GDS outline %.3f %.3f %.3f %.3f differs from the LEF size %.3f x %.3f" $x0 $y0 $x1 $y1 {*}$lef_size]
    }
    set lef_only [lmap name [dict keys $lef_pins] {expr {[dict exists $gds_pins $name] ? [continue] : $name}}]
    set gds_only [lmap name [dict keys $gds_pins] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
    if {[llength $lef_only]} {
        fail "[llength $lef_only] LEF pins have no GDS label, such as [join [lrange $lef_only 0 4] {, }]"
    }
    if {[llength $gds_only]} {
        fail "[llength $gds_only] GDS labels have no LEF pin, such as [join [lrange $gds_only 0 4] {, }]"
    }
    set matched 0
    set layers {}
    dict for {name labels} $gds_pins {
        if {![dict exists $lef_pins $name]} {
            continue
        }
        set shapes [dict get $lef_pins $name]
        set lef_layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
        set gds_layers [lsort -unique [lmap label $labels {lindex $label 0}]]
        if {$lef_layers ne $gds_layers} {
            fail "pin $name is on $lef_layers in the LEF and on $gds_layers in the GDS"
            continue
        }
        foreach label $labels {
            lassign $label layer x y under
            set inside 0
            foreach shape $shapes {
                lassign $shape shape_layer sx0 sy0 sx1 sy1
                if {$shape_layer eq $layer && $x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} {
                    set inside 1
                }
            }
            if {!$inside || $under ne "shape"} {
                fail "GDS label $name at $x $y on $layer lies on no pin shape of the LEF or the GDS"
            }
        }
        lappend layers {*}$gds_layers
        incr matched
    }
    say "LEF and GDS: $matched pins agree in name, layer and place, on [join [lsort -unique $layers] {, }]"
}

# List the abstract beside release 5.0's committed one
foreach {lef macro} [list $views/$design.lef $design $released_lef peq_top] {
    set size {}
    set signals 0
    set supplies {}
    set obstructions {}
    foreach item [run_part abstract $lef $macro] {
        set values [lrange $item 1 end]
        switch [lindex $item 0] {
            size {
                set size $values
            }
            pin {
                lassign $values name type layers count
                if {$type in {POWER GROUND}} {
                    lappend supplies "$name ([string tolower $type], [counted $count rectangle] on [join $layers {, }])"
                } else {
                    incr signals
                }
            }
            obstruction {
                lassign $values layer count area
                lappend obstructions [format "%s (%s, %.0f um2)" $layer [counted $count rectangle] $area]
            }
        }
    }
    if {[llength $size] != 2 || !$signals || ![llength $supplies]} {
        fail "abstract $lef: no size, signal pins or supply pins read"
        continue
    }
    say [format "abstract %s: %.2f x %.2f um, %d signal pins, supply pins %s, obstructions on %s" $lef {*}$size $signals \
        [join $supplies {, }] [expr {[llength $obstructions] ? [join $obstructions {, }] : "no layer"}]]
}

# Hold peq's abstract to release 5.0's
# A later layout of peq is a drop-in for 5.0, so its abstract must equal 5.0's line for line
# but for the antenna figures, which come from the pin cells and wires, and the first line
# that names the generator. The PIN statements are compared in the order of their names,
# since a layout read back from DEF, as a metal-only change is, lists its supply pins first.
proc abstract_lines {path} {
    set file [open $path]
    set head {}
    set tail {}
    set pins {}
    set pin ""
    foreach line [split [read $file] \n] {
        set line [string trimright $line]
        if {[string match "#*" [string trim $line]] || [string match ANTENNA* [string trim $line]]} {
            continue
        }
        if {$pin eq "" && [regexp {^  PIN (\S+)$} $line -> name]} {
            set pin $name
            set block {}
        }
        if {$pin ne ""} {
            lappend block $line
            if {$line eq "  END $pin"} {
                lappend pins [list $pin $block]
                set pin ""
            }
        } elseif {[llength $pins] == 0} {
            lappend head $line
        } else {
            lappend tail $line
        }
    }
    close $file
    if {$pin ne ""} {
        fail "abstract $path: PIN $pin has no END"
    }
    set lines $head
    foreach entry [lsort -index 0 $pins] {
        lappend lines {*}[lindex $entry 1]
    }
    return [concat $lines $tail]
}
if {$design eq "peq_top"} {
    set built [abstract_lines $views/$design.lef]
    set released [abstract_lines $released_lef]
    set differences {}
    foreach line $built other $released {
        if {$line ne $other} {
            lappend differences [list $line $other]
        }
    }
    if {[llength $differences]} {
        set first [lindex $differences 0]
        fail [format "abstract: %s differs from %s in %s but for the antenna figures, first '%s' against '%s'" \
            $views/$design.lef $released_lef [counted [llength $differences] line] [lindex $first 0] [lindex $first 1]]
    } else {
        say "abstract: $views/$design.lef equals $released_lef in all [llength $built] lines but the antenna figures"
    }
}

# Read the netlist, the parasitics and the constraints at each corner
set netlist_instances {}
set unconnected {}
foreach corner {slow fast} {
    foreach mode {func shift} {
        foreach item [run_part netlist $corner $mode] {
            lassign $item kind clock early late
            switch $kind {
                latency {
                    dict set latency $corner $mode $clock [list $early $late]
                }
                instance {
                    dict set netlist_instances [lindex $item 1] [lindex $item 2]
                }
                unconnected {
                    lappend unconnected [lindex $item 1]
                }
                input {
                    dict set flat_inputs $corner [lindex $item 1] [lrange $item 2 3]
                }
            }
        }
    }
}

# Read the antenna figures of each signal pin from an abstract
# A pin that reaches no cell inside the block has neither a gate nor a diffusion area, and the
# netlist tells such pins apart.
proc read_antenna {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set antenna {}
    set pin ""
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^PIN (\S+)$} $line -> name]} {
            set pin $name
            dict set antenna $pin {use SIGNAL gate 0 diffusion 0 ratio {}}
        } elseif {$pin ne "" && $line eq "END $pin"} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^USE (\S+) ;$} $line -> use]} {
            dict set antenna $pin use $use
        } elseif {$pin ne "" && [string match ANTENNA* $line]} {
            if {[regexp {^ANTENNAGATEAREA ([0-9.eE+-]+) (LAYER \S+ )?;$} $line]} {
                dict set antenna $pin gate 1
            } elseif {[regexp {^ANTENNADIFFAREA ([0-9.eE+-]+) (LAYER \S+ )?;$} $line]} {
                dict set antenna $pin diffusion 1
            } elseif {[regexp {^ANTENNAMAXAREACAR ([0-9.eE+-]+) (LAYER \S+ )?;$} $line -> ratio]} {
                set largest [dict get $antenna $pin ratio]
                if {$largest eq "" || $ratio > $largest} {
                    dict set antenna $pin ratio $ratio
                }
            } elseif {![regexp {^ANTENNA(PARTIALMETALAREA|PARTIALMETALSIDEAREA|PARTIALCUTAREA|MAXSIDEAREACAR|MAXCUTCAR) ([0-9.eE+-]+) (LAYER \S+ )?;$|^ANTENNAMODEL \S+ ;$} $line]} {
                fail "LEF antenna: line not read in pin $pin of $path: $line"
            }
        }
    }
    dict filter $antenna script {name figures} {expr {[dict get $figures use] ni {POWER GROUND}}}
}

# List the largest antenna ratio of each port group of release 5.0's abstract, where this is peq
if {$design eq "peq_top"} {
    set released_groups {}
    dict for {name figures} [read_antenna $released_lef] {
        set ratio [dict get $figures ratio]
        set group [port_group $name]
        if {$ratio ne "" && (![dict exists $released_groups $group] || $ratio > [lindex [dict get $released_groups $group] 0])} {
            dict set released_groups $group [list $ratio $name]
        }
    }
    dict for {group largest} $released_groups {
        say [format "antenna of %s in release 5.0: largest ratio %.2f at %s" $group {*}$largest]
    }
}
set signal_antenna [read_antenna $views/$design.lef]
set lef_signals [lmap name [dict keys $lef_pins] {expr {$name in {VDD VSS} ? [continue] : $name}}]
if {[lsort [dict keys $signal_antenna]] ne [lsort $lef_signals]} {
    fail "LEF antenna: the pins read from the text differ from the [llength $lef_signals] signal pins of the abstract"
}

# Count the antenna figures by port group
set groups {}
dict for {name figures} $signal_antenna {
    dict lappend groups [port_group $name] $name
}
set bare {}
set unread {}
dict for {group names} $groups {
    set counts {gate 0 diffusion 0 ratio 0}
    set largest {}
    foreach name $names {
        set figures [dict get $signal_antenna $name]
        foreach kind {gate diffusion} {
            dict incr counts $kind [dict get $figures $kind]
        }
        set ratio [dict get $figures ratio]
        if {$ratio ne ""} {
            dict incr counts ratio
            if {![llength $largest] || $ratio > [lindex $largest 0]} {
                set largest [list $ratio $name]
            }
        }
        if {![dict get $figures gate] && ![dict get $figures diffusion]} {
            if {$name in $unconnected} {
                lappend unread $name
            } else {
                lappend bare $name
            }
        }
    }
    say [format "antenna of %s: %s, %d with ANTENNAGATEAREA, %d with ANTENNADIFFAREA, %d with ANTENNAMAXAREACAR%s" \
        $group [counted [llength $names] pin] {*}[dict values $counts] \
        [expr {[llength $largest] ? [format ", largest ratio %.2f at %s" {*}$largest] : ""}]]
}
if {[llength $unread]} {
    say "antenna: [llength $unread] pins reach no cell and carry neither area: [join $unread {, }]"
}
if {[llength $bare]} {
    fail "antenna: [llength $bare] signal pins carry neither a gate nor a diffusion area, such as [join [lrange $bare 0 4] {, }]"
}

# Time a top of each Liberty model against the budgets of each mode
foreach corner {slow fast} {
    foreach mode {func shift} {
        if {![info exists latency] || ![dict exists $latency $corner $mode]} {
            fail "$corner $mode top: no clock arrivals from the netlist reading"
            continue
        }
        set ::env(CHECK_VIEWS_LATENCY) [dict get $latency $corner $mode]
        foreach item [run_part top $corner $mode] {
            switch [lindex $item 0] {
                pins {
                    set model_pins($corner) [lrange $item 1 end]
                }
                arrival {
                    dict set model_arrivals $corner [lindex $item 1] [lindex $item 2]
                }
                input {
                    dict set model_inputs $corner [lindex $item 1] [lrange $item 2 3]
                }
            }
        }
    }
}

# Compare the pins of each model with those of the LEF
set signal_pins [lsort [lmap name [dict keys $lef_pins] {expr {$name in {VDD VSS} ? [continue] : $name}}]]
foreach corner {slow fast} {
    if {![info exists model_pins($corner)]} {
        continue
    }
    set model_only [lmap name $model_pins($corner) {expr {$name in $signal_pins ? [continue] : $name}}]
    set lef_only [lmap name $signal_pins {expr {$name in $model_pins($corner) ? [continue] : $name}}]
    if {[llength $model_only] || [llength $lef_only]} {
        fail "$corner Liberty: pins [join [concat $model_only $lef_only] {, }] are not in both the model and the LEF"
    } else {
        say "$corner Liberty: the same [llength $signal_pins] signal pins as the LEF"
    }
}

# Compare the input setup and hold of each model with flat timing in func
# Flat timing is that of the netlist reading: the final netlist with its parasitics and the
# hand-off constraints, whose input delays count from the reference registers. A model gives
# each input pin its whole net as a lumped load, so where a long wire lies between the pin and
# its first cell, the model's setup is pessimistic and its hold optimistic. Where the port
# loading puts a cell at each pin, the two must agree within 0.030 ns.
set input_limit 0.030

# Leave out the inputs bound by a delay that ignores the clock latency
# Flat timing of such a bound leaves the block's clock tree out, while the model's recovery
# and setup arcs take it in, so the two differ by about the tree's insertion delay.
set file [open $views/${design}_func.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set latency_free {}
foreach line [split $text \n] {
    if {![string match "set_max_delay -ignore_clock_latency*" $line] || ![regexp { -from (.*)$} $line -> from]} {
        continue
    }
    set end [string first " -to " $from]
    if {$end >= 0} {
        set from [string range $from 0 $end-1]
    }
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
        lappend latency_free $port
    }
}

foreach corner {slow fast} {
    if {![info exists model_inputs] || ![dict exists $model_inputs $corner] \
        || ![info exists flat_inputs] || ![dict exists $flat_inputs $corner]} {
        fail "$corner input timing: no input slacks from the model or from flat timing"
        continue
    }
    set model [dict get $model_inputs $corner]
    set flat [dict get $flat_inputs $corner]
    if {[lsort [dict keys $model]] ne [lsort [dict keys $flat]]} {
        fail "$corner input timing: the model and the netlist have different inputs"
    }
    set compared {}
    set one_sided {}
    set unjudged {}
    dict for {port slacks} $model {
        if {![dict exists $flat $port]} {
            continue
        }
        foreach side {setup hold} model_slack $slacks flat_slack [dict get $flat $port] {
            set model_timed [expr {$model_slack ne "" && $model_slack < 1e6}]
            set flat_timed [expr {$flat_slack ne "" && $flat_slack < 1e6}]
            if {$model_timed != $flat_timed} {
                lappend one_sided "$port $side"
            } elseif {$model_timed && $port in $latency_free} {
                lappend unjudged [format "%s %s %+.3f ns" $port $side [expr {$model_slack - $flat_slack}]]
            } elseif {$model_timed} {
                dict set compared [port_group $port] $side $port [expr {$model_slack - $flat_slack}]
            }
        }
    }
    if {[llength $one_sided]} {
        fail "$corner input timing: [llength $one_sided] slacks are timed in only one of the model and the netlist, such as [join [lrange $one_sided 0 2] {, }]"
    }
    if {![dict size $compared]} {
        fail "$corner input timing: no input compared"
        continue
    }
    dict for {group sides} $compared {
        set figures {}
        set ports {}
        dict for {side differences} $sides {
            set worst {}
            dict for {port difference} $differences {
                lappend ports $port
                if {![llength $worst] || abs($difference) > abs([lindex $worst 0])} {
                    set worst [list $difference $port]
                }
            }
            lappend figures [format "%s %+.3f ns at %s" $side {*}$worst]
            if {$port_loading eq "cells_at_pins" && abs([lindex $worst 0]) > $input_limit} {
                fail [format "%s func input %s of %s: the model's slack differs from flat timing by %+.3f ns at %s, beyond %.3f ns" \
                    $corner $side $group {*}$worst $input_limit]
            }
        }
        say [format "%s func inputs of %s, %s, slack of the model less flat timing, largest: %s" \
            $corner $group [counted [llength [lsort -unique $ports]] port] [join $figures {, }]]
    }
    if {[llength $unjudged]} {
        say "$corner func inputs bound without clock latency, not judged: [join $unjudged {, }]"
    }
}
if {$port_loading ne "cells_at_pins"} {
    say "input timing: the differences are not judged, since the pins keep the lumped wire of release 5.0"
}

# Compare the models' clock-to-output with flat timing of the final layout
foreach corner {slow fast} {
    set flat_arrivals {}
    foreach item [run_part flat $corner] {
        switch [lindex $item 0] {
            arrival {
                dict set flat_arrivals [lindex $item 1] [lindex $item 2]
            }
            instance {
                dict set layout_instances [lindex $item 1] [lindex $item 2]
            }
        }
    }
    foreach bus {tx_out_data rp_out_data} {
        set worst 0.0
        set worst_port ""
        set missing {}
        set model_values {}
        set flat_values {}
        dict for {port flat} $flat_arrivals {
            if {[string first "$bus\[" $port] != 0} {
                continue
            }
            if {![info exists model_arrivals] || ![dict exists $model_arrivals $corner $port]} {
                lappend missing $port
                continue
            }
            set model [dict get $model_arrivals $corner $port]
            lappend model_values $model
            lappend flat_values $flat
            set difference [expr {($model - $flat) / $flat}]
            if {abs($difference) >= abs($worst)} {
                set worst $difference
                set worst_port $port
            }
        }
        if {[llength $missing]} {
            fail "$corner Liberty: no clock-to-output at [llength $missing] ports of $bus, such as [lindex $missing 0]"
        }
        if {![llength $model_values]} {
            fail "$corner clock-to-output of $bus: no port compared"
            continue
        }
        set model_values [lsort -real $model_values]
        set flat_values [lsort -real $flat_values]
        say [format "%s clock-to-output of %s: Liberty %.3f to %.3f ns, flat %.3f to %.3f ns over %d ports, largest difference %+.1f%% at %s" \
            $corner $bus [lindex $model_values 0] [lindex $model_values end] [lindex $flat_values 0] [lindex $flat_values end] \
            [llength $model_values] [expr {100 * $worst}] $worst_port]
        if {abs($worst) > 0.05} {
            fail "$corner clock-to-output of $bus: the Liberty differs from flat timing by more than 5%"
        }
    }
}

# Compare the instances of the netlist with those of the final layout
# The netlist is written without the fill cells, and every other instance must be in it.
if {![info exists layout_instances] || ![dict size $layout_instances] || ![dict size $netlist_instances]} {
    fail "netlist against the final layout: no instances read"
} else {
    set fill 0
    set missing {}
    set changed {}
    dict for {name master} $layout_instances {
        if {[string match sg13g2_fill_* $master]} {
            incr fill
        } elseif {![dict exists $netlist_instances $name]} {
            lappend missing $name
        } elseif {[dict get $netlist_instances $name] ne $master} {
            lappend changed "$name ([dict get $netlist_instances $name] for $master)"
        }
    }
    set kept [expr {[dict size $layout_instances] - $fill}]
    say "netlist against the final layout: [dict size $netlist_instances] instances in the netlist, $kept in the layout besides $fill fill cells"
    if {[llength $missing]} {
        fail "netlist: [counted [llength $missing] instance] of the final layout missing, such as [join [lrange $missing 0 2] {, }]"
    }
    if {[llength $changed]} {
        fail "netlist: [counted [llength $changed] instance] with another master, such as [join [lrange $changed 0 2] {, }]"
    }
    if {[dict size $netlist_instances] != $kept} {
        fail "netlist: [dict size $netlist_instances] instances against $kept in the final layout"
    }
}

if {$failures} {
    say "FAIL, $failures findings"
    exit 1
}
say PASS
