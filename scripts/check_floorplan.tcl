# Floorplan and scan check

set stage_input $::env(CHECK_STAGE)
puts "check_floorplan: reading $stage_input"
source flow/lib/open.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set passed 0
set failed 0

# Record one finding
proc verdict {ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check_floorplan: pass  $text"
    } else {
        incr failed
        puts "check_floorplan: FAIL  $text"
    }
}

# Convert database units to microns
proc um {value} {
    global units
    expr {$value / double($units)}
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - $aspect_ratio) <= 0.005 * $aspect_ratio}] \
    [format "die %.2f x %.2f um is 3:2 wide (ratio %.4f)" [um [$die dx]] [um [$die dy]] $ratio]

# Utilization
# Cells and macros over the core. The final layout must lie within half a point of the target.
# Before that it must leave room for the growth that the outline was sized for, and may fall
# short of it by at most three points more.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {[string match 6_final* [file tail $stage_input]]} {
    set lowest [expr {$target_utilization - 0.005}]
    set highest [expr {$target_utilization + 0.005}]
} else {
    set growth [expr {$measured_placed_area / $measured_floorplan_area - 1.0}]
    set lowest [expr {(($target_utilization - $macro_area / $core_area) / (1.0 + $growth) + $macro_area / $core_area) - 0.03}]
    set highest $target_utilization
}
verdict [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "utilization %.2f%% lies between %.2f%% and %.2f%% (target %.1f%%)" \
        [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}] [expr {100 * $target_utilization}]]

# Macros
# Four memories inside the core, on the manufacturing grid, clear of each other, fixed, in
# two rows with the top row's pins facing south and the bottom row mirrored, and within the
# part of the die that the design's settings name (release 5.0: the north-west).
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
verdict [expr {[llength $macros] == 4}] "[llength $macros] memories, four expected"
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict $inside "$name lies inside the core"
    verdict [expr {$x % $grid == 0 && $y % $grid == 0}] "$name stands on the manufacturing grid"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
    lassign $memory_region region_x0 region_y0 region_x1 region_y1
    verdict [expr {[$box xMin] >= [$die xMin] + $region_x0 * [$die dx] && [$box yMin] >= [$die yMin] + $region_y0 * [$die dy] \
        && [$box xMax] <= [$die xMin] + $region_x1 * [$die dx] && [$box yMax] <= [$die yMin] + $region_y1 * [$die dy]}] \
        "$name lies in the $memory_region_name"
    foreach other $macros {
        set them [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$them xMin] && [$box xMin] < [$them xMax] && [$box yMax] > [$them yMin] && [$box yMin] < [$them yMax]} {
            verdict 0 "$name overlaps [$other getName]"
        }
    }
}
set bottoms [lmap inst $macros { [$inst getBBox] yMin }]
set middle [expr {([tcl::mathfunc::min {*}$bottoms] + [tcl::mathfunc::max {*}$bottoms]) / 2.0}]
set top_row [lmap inst $macros { expr {[[$inst getBBox] yMin] > $middle ? $inst : [continue]} }]
set bottom_row [lmap inst $macros { expr {[[$inst getBBox] yMin] > $middle ? [continue] : $inst} }]
verdict [expr {[llength $top_row] == 2 && [llength $bottom_row] == 2}] "the memories stand in two rows of two"
foreach row [list $top_row $bottom_row] {
    set levels [lsort -unique [lmap inst $row { [$inst getBBox] yMin }]]
    verdict [expr {[llength $levels] == 1}] "[join [lmap inst $row { $inst getName }] { and }] share one row"
}
foreach inst $top_row {
    verdict [expr {[$inst getOrient] eq "R0"}] "[$inst getName] in the top row faces its pins south (R0, not [$inst getOrient])"
}
foreach inst $bottom_row {
    verdict [expr {[$inst getOrient] eq "MX"}] "[$inst getName] in the bottom row faces its pins north (MX, not [$inst getOrient])"
}

# Keep-outs
# Every memory has a halo that no cell enters.
set keepouts {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        verdict 0 "[$inst getName] has a halo"
        continue
    }
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    verdict [expr {[$halo xMin] > 0 && [$halo yMin] > 0 && [$halo xMax] > 0 && [$halo yMax] > 0}] \
        [format "%s has a halo of %.1f um" [$inst getName] [um [$halo xMin]]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            if {$intruders < 5} {
                puts "check_floorplan: [$inst getName] lies in the halo of $name"
            }
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "no cell lies in a memory or its halo ($intruders do)"

# Return-path pin order
# Bit k of the order leaves the north edge at the same x as it enters the south edge, and
# the bits run west to east.
set order(south) {}
set order(north) {}
set side ""
set file [open $flow_folder/pin_order.cfg]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "#S"} {
        set side south
    } elseif {$line eq "#N"} {
        set side north
    } elseif {$line ne "" && ![string match "# *" $line]} {
        lappend order($side) $line
    }
}
close $file

# Find the centre of a port's pin, or nothing if it has none
proc pin_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

# Tell the edge that a pin lies on
proc edge_of {centre} {
    global die
    lassign $centre x y
    if {$x <= [$die xMin]} { return west }
    if {$x >= [$die xMax]} { return east }
    if {$y <= [$die yMin]} { return south }
    if {$y >= [$die yMax]} { return north }
    set gaps [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
        [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
    return [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
}

set aligned 1
set rising 1
set previous -1
foreach south $order(south) north $order(north) {
    set lower [pin_centre $south]
    set upper [pin_centre $north]
    if {$lower eq {} || $upper eq {} || [lindex $lower 0] != [lindex $upper 0]} {
        set aligned 0
        puts "check_floorplan: $south and $north do not share an x"
    } elseif {[lindex $lower 0] <= $previous} {
        set rising 0
        puts "check_floorplan: $south is not east of the bit before it"
    }
    set previous [expr {$lower eq {} ? $previous : [lindex $lower 0]}]
}
verdict [expr {[llength $order(south)] == 97 && [llength $order(north)] == 97}] "the pin order names 97 bits on each edge"
verdict $aligned "each return-path bit enters and leaves at the same x"
verdict $rising "the return-path bits run west to east in the order given"

# Pin sides
set sides {
    {^tx_in_}       west
    {^fb_in_}       west
    {^(clk|rst_n)$} west
    {^tx_out_}      east
    {^rp_in_}       south
    {^rp_out_}      north
    {^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)} north
    {^(scan_en|test_mode|scan_in|scan_out)} north
}
set misplaced 0
set unplaced 0
set high 0
set signal_top [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set centre [pin_centre $name]
    if {$centre eq {}} {
        incr unplaced
        puts "check_floorplan: $name has no pin"
        continue
    }
    set wanted ""
    foreach {pattern side} $sides {
        if {[regexp $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {[edge_of $centre] ne $wanted} {
        incr misplaced
        puts "check_floorplan: $name lies on the [edge_of $centre] edge, not the ${wanted} edge"
    }
    if {[[[[ord::get_db] getTech] findLayer [lindex $centre 2]] getRoutingLevel] > [$signal_top getRoutingLevel]} {
        incr high
    }
}
verdict [expr {$unplaced == 0}] "every signal port has a pin ($unplaced have none)"
verdict [expr {$misplaced == 0}] "every signal pin lies on its edge ($misplaced do not)"
verdict [expr {$high == 0}] "every signal pin lies at or below [$signal_top getName]"
foreach name {clk rst_n} {
    set centre [pin_centre $name]
    set y [expr {$centre eq {} ? 0 : [lindex $centre 1]}]
    verdict [expr {abs($y - ([$die yMin] + [$die yMax]) / 2) <= [$die dy] / 6}] "$name lies in the middle third of the west edge"
}

# Corridor
# The return-path pins mark the corridor, which holds no memory or halo over its whole height.
set corridor_x0 [lindex [pin_centre [lindex $order(south) 0]] 0]
set corridor_x1 [lindex [pin_centre [lindex $order(south) end]] 0]
set blocked 0
foreach keepout $keepouts {
    if {[lindex $keepout 3] > $corridor_x0 && [lindex $keepout 1] < $corridor_x1} {
        incr blocked
    }
}
verdict [expr {$corridor_x0 ne "" && $blocked == 0}] "the corridor holds no memory or halo"

# Routing layers and supplies
# Signals stay at or below the specification's top layer, the block's supply pins are TopMetal1
# straps, and nothing of the block lies on TopMetal2.
set lowest_layer [$block getMinRoutingLayer]
set highest_layer [$block getMaxRoutingLayer]
verdict [expr {$lowest_layer >= 1 && $highest_layer == [$signal_top getRoutingLevel]}] \
    "the flow routes signals from routing level $lowest_layer up to [$signal_top getName]"
set supply_pins {}
set top_metal2 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr supply_pins [[$box getTechLayer] getName]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
verdict [expr {[dict keys $supply_pins] eq "TopMetal1"}] "the supply pins lie on TopMetal1 ([dict keys $supply_pins])"
verdict [expr {$top_metal2 == 0}] "no supply wire lies on TopMetal2"
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_pins < 5} {
                puts "check_floorplan: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
            incr open_pins
        }
    }
}
verdict [expr {$open_pins == 0}] "every supply pin of every cell and memory is connected ($open_pins are not)"
foreach net {VDD VSS} {
    verdict [expr {![catch {check_power_grid -net $net} message]}] "the $net grid is connected to every supply pin"
}

# Scan chains
# Each chain runs from its scan_in port through Q and SCD to its scan_out port, through
# buffers and inverters only. Chains 0 to 7 hold clk flops and chain 8 pclk flops, every scan
# flop lies on one chain, and no chain ends on the first stage of a synchronizer.
proc is_repeater {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq ""} {
        return 0
    }
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# Follow a net through repeaters to the scan data pins and ports that it reaches
proc scan_sinks {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_sinks [$output getNet]]
                }
            }
        }
    }
    return $found
}

set domain_of {}
foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SCD] ne "NULL"} {
            dict set domain_of $inst $clock
        }
    }
}
# Collect the scan flops
# A spare flop whose clock is still tied stays off the chains with its scan pins tied, and
# make report-spares checks it, so it is counted apart. A spare flop that a metal-only change
# put to use is a scan flop like any other.
proc tied_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getFirstOutput] eq "NULL"} {
        return 0
    }
    string match sg13g2_tie* [[[[[$clock getNet] getFirstOutput] getInst] getMaster] getName]
}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[tied_spare $inst]} {
        incr spare_flops
    } else {
        lappend scan_flops $inst
    }
}
puts "check_floorplan: $spare_flops spare flops left off the chains"
set flops_total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL" && ![tied_spare $inst]} {
        incr flops_total
    }
}
verdict [expr {[llength $scan_flops] == $flops_total}] "every one of $flops_total flops is a scan flop ([llength $scan_flops] are)"

set reset_nets {}
foreach port {rst_n presetn} {
    lappend reset_nets [[$block findBTerm $port] getNet]
}

# Find the register behind a pin, through repeaters
proc source_register {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return $inst
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                set iterm $pin
            }
        }
    }
}

set visited {}
set lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
    set clock [expr {$chain < 8 ? "clk" : "pclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set ending ""
    set broken ""
    while {$net ne "NULL"} {
        set sinks [scan_sinks $net]
        set flops [lmap sink $sinks { expr {[lindex $sink 0] eq "flop" ? [lindex $sink 1] : [continue]} }]
        set ports [lmap sink $sinks { expr {[lindex $sink 0] eq "port" ? [lindex $sink 1] : [continue]} }]
        if {[llength $flops] == 0} {
            set ending $ports
            break
        }
        if {[llength $flops] > 1} {
            set broken "forks to [llength $flops] scan data pins"
            break
        }
        set inst [lindex $flops 0]
        if {[dict exists $visited $inst]} {
            set broken "meets [$inst getName] a second time"
            break
        }
        dict set visited $inst $chain
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {$broken ne ""} {
        verdict 0 "chain $chain $broken"
        continue
    }
    set outputs [lsearch -all -inline -glob $ending {scan_out*}]
    verdict [expr {$outputs eq [list "scan_out\[$chain\]"]}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through [llength $members] flops"
    lappend lengths [llength $members]
    set strangers 0
    foreach inst $members {
        if {![dict exists $domain_of $inst] || [dict get $domain_of $inst] ne $clock} {
            incr strangers
        }
    }
    verdict [expr {$strangers == 0}] "chain $chain holds only $clock flops ($strangers others)"
    if {[llength $members] > 0} {
        set last [lindex $members end]
        set source [source_register [$last findITerm D]]
        set crossing [expr {$source ne "" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock}]
        set reset [$last findITerm RESET_B]
        set raw [expr {$reset ne "NULL" && [$reset getNet] in $reset_nets}]
        verdict [expr {!$crossing && !$raw}] "chain $chain does not end on the first stage of a synchronizer ([$last getName])"
    }
}
verdict [expr {[dict size $visited] == [llength $scan_flops]}] "every scan flop lies on a chain ([dict size $visited] of [llength $scan_flops])"
set core_lengths [lrange $lengths 0 7]
if {[llength $core_lengths] == 8} {
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    verdict [expr {$longest <= 1.05 * $shortest + 2}] "the clk chains are balanced ($shortest to $longest flops)"
}

# Scan enable
set enable_net [[$block findBTerm scan_en] getNet]
set reached {}
set pending [list $enable_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            dict set reached $inst 1
        }
    }
}
set enabled 0
foreach inst $scan_flops {
    if {[dict exists $reached $inst]} {
        incr enabled
    }
}
verdict [expr {$enabled == [llength $scan_flops]}] "scan_en reaches the enable of every scan flop ($enabled of [llength $scan_flops])"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
    error "check_floorplan: $failed findings failed"
}
