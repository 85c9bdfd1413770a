# Hanoi-PEQ release 2.2 in metal

source flow/peq/setup.tcl
set build build/flow
if {[info exists ::env(PEQ_BUILD)]} {
    set build $::env(PEQ_BUILD)
}
set start $::env(ECO_START)
set work $build/eco
file mkdir $work $build/reports
set_thread_count $threads

# Read the start layout
# The router reads a layout from DEF without fault, and the splice below needs the start's text.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $start
set block [ord::get_db_block]
source flow/lib/eco.tcl

# Find each phase's saturation
# Bits 0 to 7 of a phase's result are loaded through OAI gates. Their B1 input falls while the
# rounded sum lies above 511, which forces the bit to 1, and one of their A inputs rises while
# the sum lies below -512, which forces it to 0. The first comes from inverters, so their common
# input is taken. The second is the A input that several bits share. A net that already drives
# the kit's limit of 8 inputs is not tapped: behind a buffer its input is taken, and behind an
# inverter its input too, which is then high while the sum lies in range.
proc tap_of {net} {
    if {[llength [$net getITerms]] <= 8} {
        return [list $net 0]
    }
    set driver [eco::driver $net]
    set input [eco::pin_net $driver A]
    if {[llength [$input getITerms]] > 8} {
        error "ECO: no net with room for another input behind [$net getName]"
    }
    if {[string match sg13g2_buf_* [eco::master $driver]]} {
        return [list $input 0]
    }
    eco::expect $driver sg13g2_inv_* "the driver of [$net getName]"
    return [list $input 1]
}
foreach phase {0 1 2 3} {
    set highs {}
    set lows {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set register [eco::inst "u_fir.phases\[$phase\].u_phase.result\[$bit\]\$_DFF_PP0_"]
        set gate [eco::driver [eco::pin_net $register D]]
        if {![string match sg13g2_o21ai_* [eco::master $gate]]} {
            continue
        }
        set inverter [eco::driver [eco::pin_net $gate B1]]
        eco::expect $inverter sg13g2_inv_* "the high saturation inverter of phase $phase"
        lappend highs [[eco::pin_net $inverter A] getName]
        lappend lows [[eco::pin_net $gate A1] getName] [[eco::pin_net $gate A2] getName]
    }
    set highs [lsort -unique $highs]
    if {[llength $highs] != 1} {
        error "ECO: phase $phase has [llength $highs] high saturation nets"
    }
    lassign [tap_of [eco::net [lindex $highs 0]]] above($phase) inverted
    if {$inverted} {
        error "ECO: the high saturation of phase $phase is only found inverted"
    }
    set best ""
    foreach name [lsort -unique $lows] {
        if {[llength [lsearch -all -exact $lows $name]] < 2} {
            continue
        }
        set strength [lindex [split [eco::master [eco::driver [eco::net $name]]] _] end]
        if {$best eq "" || $strength > $best_strength} {
            set best $name
            set best_strength $strength
        }
    }
    if {$best eq ""} {
        error "ECO: phase $phase has no low saturation net"
    }
    lassign [tap_of [eco::net $best]] below($phase) below_inverted($phase)
    puts "ECO: phase $phase saturates on [$above($phase) getName] (above 511) and\
        [expr {$below_inverted($phase) ? "the inverse of " : ""}][$below($phase) getName] (below -512)"
}

# Find the valid flag of the word being rounded
set word_valid [eco::pin_net [eco::inst "u_fir.stage_valid\[2\]\$_DFF_PP0_"] Q]

# Find the STATUS write strobe
# Each W1C flag keeps its value through an AOI gate whose A1 is the strobe of a write to
# STATUS and whose A2 is the flag's write data bit. All three must share the strobe.
set strobes {}
foreach {flag bit} {trig_dropped_flag 8 search_done_flag 9 update_done_flag 10} {
    set data [eco::pin_net [eco::inst "u_apb_bridge.u_apb.hold_wdata\[$bit\]\$_DFFE_PP_"] Q]
    set found {}
    foreach iterm [$data getITerms] {
        set gate [$iterm getInst]
        if {[string match sg13g2_a21oi_* [eco::master $gate]] && [[$iterm getMTerm] getName] eq "A2"} {
            set keep [[$gate findITerm Y] getNet]
            set flop_d [eco::pin_net [eco::inst "u_regs.$flag\$_DFF_PP0_"] D]
            if {[lsearch -exact [lmap it [$keep getITerms] {$it getInst}] [eco::driver $flop_d]] >= 0} {
                lappend found [eco::pin_net $gate A1]
            }
        }
    }
    if {[llength $found] != 1} {
        error "ECO: the clear of $flag has [llength $found] strobes"
    }
    lappend strobes [lindex $found 0]
}
if {[llength [lsort -unique [lmap net $strobes {$net getName}]]] != 1} {
    error "ECO: the W1C flags have different strobes"
}
set status_write [lindex $strobes 0]
set write_data_11 [eco::pin_net [eco::inst "u_apb_bridge.u_apb.hold_wdata\[11\]\$_DFFE_PP_"] Q]

# Find the STATUS decode
# The strobe is a NOR of the inverted write request and the inverted decode of STATUS.
set gate [eco::driver $status_write]
eco::expect $gate sg13g2_nor2_* "the STATUS write strobe"
set pins [eco::inputs_from $gate sg13g2_inv_*]
if {[llength $pins] != 1} {
    error "ECO: the STATUS write strobe has [llength $pins] inverted inputs"
}
set is_status [eco::pin_net [eco::driver [eco::pin_net $gate [lindex $pins 0]]] A]

# Find the read data of bits 8, 9 and 11
# Bits 8 and 11 load an AND of three terms. In bit 11 one of them is the OR of the register
# values, a NAND of their inverted terms. Bit 8 is cleared through its term from a NAND2B, whose
# path has the most slack of the three. Bit 9 loads a NOR of its inverted value and a net that
# is low for a read or a window answer.
foreach bit {8 9 11} {
    set next($bit) [eco::driver [eco::pin_net [eco::inst "u_regs.rsp_rdata\[$bit\]\$_DFF_PP0_"] D]]
}
eco::expect $next(8) sg13g2_and3_* "the read data gate of bit 8"
eco::expect $next(11) sg13g2_and3_* "the read data gate of bit 11"
eco::expect $next(9) sg13g2_nor2_* "the read data gate of bit 9"
set pins [eco::inputs_from $next(11) sg13g2_nand4_*]
if {[llength $pins] != 1} {
    error "ECO: the read data gate of bit 11 has [llength $pins] register value inputs"
}
set value_pin_11 [lindex $pins 0]
set values_11 [eco::pin_net $next(11) $value_pin_11]
set pins [eco::inputs_from $next(8) sg13g2_nand2b_*]
if {[llength $pins] != 1} {
    error "ECO: the read data gate of bit 8 has [llength $pins] NAND inputs"
}
set value_pin_8 [lindex $pins 0]
set values_8 [eco::pin_net $next(8) $value_pin_8]
set pins [eco::inputs_from $next(9) sg13g2_nand2_*]
if {[llength $pins] != 1} {
    error "ECO: the read data gate of bit 9 has [llength $pins] inverted register value inputs"
}
set value_pin_9 [lindex $pins 0]
set values_9_n [eco::pin_net $next(9) $value_pin_9]

# Find the ID decode and the window answer
# The word address decodes in two halves, bits 9:4 and bits 3:0, whose inverted forms are NAND
# outputs. A window answer without error is an AND of the answer flag and the inverted error flag.
# These nets are taken by their names in the base netlist, and each is checked by its driver.
set upper_nonzero [eco::net {_0824_}]
set lower_nonzero [eco::net {_0927_}]
foreach net [list $upper_nonzero $lower_nonzero] {
    eco::expect [eco::driver $net] sg13g2_nand2_* "the ID decode"
}
set window_ok [eco::net {u_regs._0024_}]
eco::expect [eco::driver $window_ok] sg13g2_and2_* "the window answer"
set answer [eco::pin_net [eco::driver $window_ok] A]
if {[eco::driver $answer] ne [eco::inst "u_capture.window_stage\[2\]\$_DFF_PP0_"]} {
    error "ECO: the window answer does not come from the capture unit's last window stage"
}

# Find the flag's scan neighbour
# The chain link into the nearest scan flop on a leaf of clk passes through the flag, which
# takes that flop's scan enable.
set flag_flop spare_04_sdfrbpq_1_1
lassign [[eco::inst $flag_flop] getLocation] flag_x flag_y
proc ungated {net} {
    while 1 {
        set driver [eco::driver $net]
        if {![string match sg13g2_buf_* [eco::master $driver]] && ![string match sg13g2_inv_* [eco::master $driver]]} {
            return 0
        }
        set net [eco::pin_net $driver A]
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
    }
}
set nearest ""
set best 1e12
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [eco::master $inst]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_*_clk [$clock getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
    if {$distance < $best} {
        set best $distance
        set nearest $inst
    }
}

set chain_link [eco::pin_net $nearest SCD]
set scan_enable [eco::pin_net $nearest SCE]
# Find the branch of clk above the neighbour's leaf
# Every leaf of clk near the flag drives the kit's limit of 8 inputs, so the flag gets a leaf
# of its own, a spare buffer on the branch that feeds the neighbour's leaf.
set neighbour_leaf [eco::pin_net $nearest CLK]
if {![ungated $neighbour_leaf]} {
    error "ECO: [$nearest getName] is not on an ungated leaf of clk"
}
set leaf_buffer [eco::driver $neighbour_leaf]
eco::expect $leaf_buffer sg13g2_buf_4 "the leaf buffer of [$nearest getName]"
set clock_branch [eco::pin_net $leaf_buffer A]
if {[llength [$clock_branch getITerms]] > 8} {
    error "ECO: the branch [$clock_branch getName] has no room for another leaf"
}

# Find the nearest leaf of the core reset tree with room for another input
set reset_leaf ""
set best 1e12
foreach net [$block getNets] {
    if {![string match core_reset_tree_* [$net getName]] || [llength [$net getITerms]] > 8} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "RESET_B"} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
        if {$distance < $best} {
            set best $distance
            set reset_leaf $net
        }
    }
}
if {$reset_leaf eq ""} {
    error "ECO: no leaf of the core reset tree has room for the flag"
}
puts "ECO: the flag joins the chain ahead of [$nearest getName], on a leaf of [$clock_branch getName] and on [$reset_leaf getName]"

# Name what each used spare becomes
foreach {spare text} {
    spare_10_inv_1_1 "phase 0 low saturation"
    spare_10_nor2_1_1 "phase 0 in range"
    spare_04_nor2_1_1 "phase 1 in range"
    spare_00_nor2_1_1 "phase 2 in range"
    spare_02_a21oi_1_1 "phase 3 in range"
    spare_00_buf_4_1 "phase 2 in range, buffer"
    spare_02_buf_4_1 "phase 3 in range, buffer"
    spare_10_nand2_1_1 "phase 0 or 1 clipped"
    spare_04_nand2_1_1 "phase 2 or 3 clipped"
    spare_13_buf_4_1 "rounded word valid, buffer"
    spare_04_o21ai_1_1 "CLIPPED set, inverted"
    spare_37_nand2_1_1 "CLIPPED clear, inverted"
    spare_37_buf_4_1 "CLIPPED clear, buffer"
    spare_04_a22oi_1_1 "CLIPPED hold, inverted"
    spare_04_a21oi_1_1 "CLIPPED next state"
    spare_04_sdfrbpq_1_1 "CLIPPED register"
    spare_04_buf_4_1 "CLIPPED clock leaf"
    spare_10_buf_4_1 "CLIPPED, buffer to the register file"
    spare_29_a21oi_1_1 "read value bit 11, inverted"
    spare_29_inv_1_1 "read value bit 11"
    spare_29_nor2_1_1 "ID decode"
    spare_37_mux2_1_1 "ID read without window answer"
    spare_23_mux2_1_1 "read data bit 8, ID clears it"
    spare_29_mux2_1_1 "read data bit 9, ID sets it"
} {
    eco::role $spare $text
}

# Detect a clipped word
# Each phase's saturation enters a gate beside it that is high while the phase lies in range.
# It is a NOR, in phase 3 an AOI with one AND input held high, since the router cannot reach that
# group's NOR output without moving other wires. Phase 0's low saturation is taken inverted and
# turned back by a spare inverter. Each pair of phases is then ORed. Long nets on
# this path, which has little slack, are driven by the groups' buffers. The rounded word's valid
# flag is buffered out of the filter's control and gates the OR of the pairs.
if {!$below_inverted(0) || $below_inverted(1) || $below_inverted(2) || $below_inverted(3)} {
    error "ECO: the saturation nets are not those the change was mapped on"
}
set below_0 [eco::spare_output spare_10_inv_1_1 Y eco_phase0_below]
eco::spare_input spare_10_inv_1_1 A $below(0)
set in_range(0) [eco::spare_output spare_10_nor2_1_1 Y eco_phase0_in_range]
eco::spare_input spare_10_nor2_1_1 A $above(0)
eco::spare_input spare_10_nor2_1_1 B $below_0
set in_range(1) [eco::spare_output spare_04_nor2_1_1 Y eco_phase1_in_range]
eco::spare_input spare_04_nor2_1_1 A $above(1)
eco::spare_input spare_04_nor2_1_1 B $below(1)
set in_range(2) [eco::spare_output spare_00_nor2_1_1 Y eco_phase2_in_range]
eco::spare_input spare_00_nor2_1_1 A $above(2)
eco::spare_input spare_00_nor2_1_1 B $below(2)
set in_range(3) [eco::spare_output spare_02_a21oi_1_1 Y eco_phase3_in_range]
eco::spare_input spare_02_a21oi_1_1 A1 $above(3)
eco::spare_retie spare_02_a21oi_1_1 A2 1
eco::spare_input spare_02_a21oi_1_1 B1 $below(3)

set clip_01 [eco::spare_output spare_10_nand2_1_1 Y eco_phases01_clip]
eco::spare_input spare_10_nand2_1_1 A $in_range(0)
eco::spare_input spare_10_nand2_1_1 B $in_range(1)
set in_range_2_far [eco::spare_output spare_00_buf_4_1 X eco_phase2_in_range_buffered]
eco::spare_input spare_00_buf_4_1 A $in_range(2)
set in_range_3_far [eco::spare_output spare_02_buf_4_1 X eco_phase3_in_range_buffered]
eco::spare_input spare_02_buf_4_1 A $in_range(3)
set clip_23 [eco::spare_output spare_04_nand2_1_1 Y eco_phases23_clip]
eco::spare_input spare_04_nand2_1_1 A $in_range_2_far
eco::spare_input spare_04_nand2_1_1 B $in_range_3_far

set valid_far [eco::spare_output spare_13_buf_4_1 X eco_word_valid_buffered]
eco::spare_input spare_13_buf_4_1 A $word_valid
set set_n [eco::spare_output spare_04_o21ai_1_1 Y eco_clipped_set_n]
eco::spare_input spare_04_o21ai_1_1 A1 $clip_01
eco::spare_input spare_04_o21ai_1_1 A2 $clip_23
eco::spare_input spare_04_o21ai_1_1 B1 $valid_far

# Keep the flag until a STATUS write clears bit 11
# The clear is decoded beside the register file and buffered to the flag. The set wins over a
# clear in the same cycle.
set clear_n [eco::spare_output spare_37_nand2_1_1 Y eco_clipped_clear_n]
eco::spare_input spare_37_nand2_1_1 A $status_write
eco::spare_input spare_37_nand2_1_1 B $write_data_11
set clear_n_far [eco::spare_output spare_37_buf_4_1 X eco_clipped_clear_n_buffered]
eco::spare_input spare_37_buf_4_1 A $clear_n

set flag [eco::spare_output $flag_flop Q u_regs.clipped_flag]
set keep_n [eco::spare_output spare_04_a22oi_1_1 Y eco_clipped_keep_n]
eco::spare_input spare_04_a22oi_1_1 A1 $flag
eco::spare_input spare_04_a22oi_1_1 A2 $clear_n_far
eco::spare_tied spare_04_a22oi_1_1 B1 1
eco::spare_retie spare_04_a22oi_1_1 B2 0
set flag_next [eco::spare_output spare_04_a21oi_1_1 Y eco_clipped_next]
eco::spare_input spare_04_a21oi_1_1 A1 $set_n
eco::spare_input spare_04_a21oi_1_1 A2 $keep_n
eco::spare_tied spare_04_a21oi_1_1 B1 0

# Make the flag a register of the core
# Its clock leaf is a spare buffer like the tree's own leaf buffers.
eco::spare_input $flag_flop D $flag_next
set clock_leaf [eco::spare_output spare_04_buf_4_1 X eco_clipped_clock]
eco::spare_input spare_04_buf_4_1 A $clock_branch
eco::spare_input $flag_flop CLK $clock_leaf
eco::spare_input $flag_flop RESET_B $reset_leaf
eco::spare_input $flag_flop SCE $scan_enable
eco::spare_input $flag_flop SCD $chain_link
eco::connect $nearest SCD $flag

# Read the flag as STATUS bit 11
# The flag is buffered to the register file and ORed, under the STATUS decode, into the register
# values of bit 11.
set flag_far [eco::spare_output spare_10_buf_4_1 X eco_clipped_buffered]
eco::spare_input spare_10_buf_4_1 A $flag
set bit_11_n [eco::spare_output spare_29_a21oi_1_1 Y eco_rdata11_values_n]
eco::spare_input spare_29_a21oi_1_1 A1 $is_status
eco::spare_input spare_29_a21oi_1_1 A2 $flag_far
eco::spare_input spare_29_a21oi_1_1 B1 $values_11
set bit_11 [eco::spare_output spare_29_inv_1_1 Y eco_rdata11_values]
eco::spare_input spare_29_inv_1_1 A $bit_11_n
eco::connect $next(11) $value_pin_11 $bit_11

# Move the ID version from bit 8 to bit 9
# A read of ID that is not a window answer clears the register value of bit 8 and sets that of
# bit 9, whose gate takes it inverted.
set id [eco::spare_output spare_29_nor2_1_1 Y eco_id]
eco::spare_input spare_29_nor2_1_1 A $upper_nonzero
eco::spare_input spare_29_nor2_1_1 B $lower_nonzero
set id_read [eco::spare_output spare_37_mux2_1_1 X eco_id_read]
eco::spare_input spare_37_mux2_1_1 A0 $id
eco::spare_retie spare_37_mux2_1_1 A1 0
eco::spare_input spare_37_mux2_1_1 S $window_ok
set bit_8 [eco::spare_output spare_23_mux2_1_1 X eco_rdata8_term]
eco::spare_input spare_23_mux2_1_1 A0 $values_8
eco::spare_retie spare_23_mux2_1_1 A1 0
eco::spare_input spare_23_mux2_1_1 S $id_read
eco::connect $next(8) $value_pin_8 $bit_8
set bit_9 [eco::spare_output spare_29_mux2_1_1 X eco_rdata9_values_n]
eco::spare_input spare_29_mux2_1_1 A0 $values_9_n
eco::spare_retie spare_29_mux2_1_1 A1 0
eco::spare_input spare_29_mux2_1_1 S $id_read
eco::connect $next(9) $value_pin_9 $bit_9

# Write the list of used spares
set changed [eco::changed_nets]
file mkdir $build/views
eco::write_list $build/views/peq_top_eco.tsv
puts "ECO: [llength [lsort -unique [lmap row $eco::rows {lindex $row 0}]]] spares used, [llength $changed] nets changed"

# Hold every net that keeps its wiring and clear the nets that lost pins
# A net that only gained pins keeps its wiring and gets a branch to the new pins. A net that
# lost a pin, and a new net, is routed whole. The router finds the nearest branch point of the
# STATUS write strobe shut in, so that branch starts at the next one.
set branch_gap [expr {[$block getDbUnitsPerMicron] * 8 / 5}]
set branch_skip {u_regs._0775_ 1}
set branches {}
set gaps {}
set unbranched {}
foreach name [eco::gaining_nets] {
    set net [eco::net $name]
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set skip [expr {[dict exists $branch_skip $name] ? [dict get $branch_skip $name] : 0}]
    set branch [eco::branch $net $branch_gap {Metal2 Metal3} $skip]
    if {$branch eq ""} {
        set branch [eco::branch $net $branch_gap {Metal4} $skip]
        puts "ECO: [$net getName] has no Metal2 or Metal3 segment to branch from, so its branch starts on Metal4"
    }
    if {$branch eq ""} {
        lappend unbranched $name
        continue
    }
    dict set branches $name [[lindex $branch 0] getName]
    dict set gaps $name [lrange $branch 1 end]
}
if {[llength $unbranched] > 0} {
    error "ECO: no segment to branch from on [join $unbranched {, }]"
}
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $gaps $name]} {
        incr shapes [eco::hold_net $net [dict get $gaps $name] $branch_gap]
        incr held
    } elseif {$name in $changed} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    } else {
        incr shapes [eco::hold_net $net]
        incr held
    }
}
set created [llength [dict keys [dict filter $eco::changed value new]]]
puts "ECO: $held nets held with $shapes shapes, [dict size $branches] nets extended by a branch,\
    [expr {[llength $changed] - [dict size $branches] - $created}] routed whole and $created new"

# Route the branches and the other changed nets on Metal2 to Metal4
# Pins are reached from Metal1, and no net of the change reaches Metal5 or above.
set_routing_layers -signal Metal2-Metal4
global_route -verbose
set detailed_route_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/route.tcl]} {
    source $::env(FLOW_HOOKS)/route.tcl
}
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal4 {*}$detailed_route_options \
    -output_drc $build/reports/metal_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO: $violations violations left by the router"

# Write the routed nets
# The held wiring is dropped first, since the splice takes only the changed nets from this DEF
# and DEF cannot hold some of the held patches as special wires.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
write_def $work/routed.def
if {$violations > 0} {
    error "ECO: the changed nets did not route clean"
}

# Splice the routed nets into the start
lassign [eco::splice $start $work/routed.def $changed $branches $build/6_final.def] kept replaced added
puts "ECO: final DEF with $kept nets as in the start, $replaced rerouted and $added new"
set channel [open $work/changed_nets.txt w]
puts $channel [join $changed \n]
close $channel
