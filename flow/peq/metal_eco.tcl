# Hanoi-PEQ release 7.1 in metal

source flow/peq/setup.tcl
set build build/flow
if {[info exists ::env(PEQ_BUILD)]} {
    set build $::env(PEQ_BUILD)
}
set start $::env(ECO_START)
set work $build/eco
file mkdir $work $build/reports $build/views
set_thread_count $threads
set started [clock seconds]

# Read the start layout
# The splice below needs the start's text, so the layout is read from its DEF.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $start
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source flow/lib/eco.tcl
puts "ECO: read $start in [expr {[clock seconds] - $started}] s"

# Name what each used spare becomes
# The detector sits in the groups between the feedback memories, a lane in each, and the flag
# with its set, clear and read logic in the register column beside the register file.
foreach {spare text} {
    spare_31_xnor2_1_1 "lane 0 top bits equal"
    spare_32_xnor2_1_1 "lane 1 top bits equal"
    spare_33_xnor2_1_1 "lane 2 top bits equal"
    spare_34_xnor2_1_1 "lane 3 top bits equal"
    spare_32_nand2_1_1 "lane 0 or 1 high"
    spare_33_nand2_1_1 "lane 2 or 3 high"
    spare_34_o21ai_1_1 "FB_HIGH set, inverted"
    spare_44_nand2_1_1 "FB_HIGH clear, inverted"
    spare_44_o21ai_1_1 "FB_HIGH hold, inverted"
    spare_44_a21oi_1_1 "FB_HIGH next state"
    spare_44_sdfrbpq_1_1 "FB_HIGH register"
    spare_44_mux2_1_1 "FB_HIGH under the STATUS decode"
    spare_35_mux2_1_1 "read value bit 12"
    spare_27_o21ai_1_1 "read value bit 8 or ID"
    spare_27_inv_1_1 "read value bit 8, inverted"
} {
    eco::role $spare $text
}
set flag_flop spare_44_sdfrbpq_1_1
lassign [[eco::inst $flag_flop] getLocation] flag_x flag_y

# Find the top bits of each lane of the feedback word
# Each bit is taken from its register's output or from a buffered copy of it, whichever has
# wiring nearest the lane's spare XNOR and room for another input.
set lane_spare {0 spare_31_xnor2_1_1 1 spare_32_xnor2_1_1 2 spare_33_xnor2_1_1 3 spare_34_xnor2_1_1}
foreach lane {0 1 2 3} {
    set spare [dict get $lane_spare $lane]
    lassign [[eco::inst $spare] getLocation] x y
    foreach bit [list [expr {12 * $lane + 11}] [expr {12 * $lane + 10}]] {
        set register [eco::inst "u_capture.fb_word\[$bit\]\$_DFF_P_"]
        set best ""
        foreach net [eco::buffered_copies [eco::pin_net $register Q]] {
            if {[eco::loads $net] >= 8} {
                continue
            }
            set distance [eco::wire_distance $net $x $y]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "ECO: no copy of fb_word\[$bit\] has room for another input"
        }
        set word_bit($bit) $best
        puts [format "ECO: fb_word\[%d\] is taken from %s, whose wiring passes %.0f um from %s" \
            $bit [$best getName] $best_distance $spare]
    }
}

# Find the capture's write enable
# The capture writes the word in a cycle in which either memory of the pair is selected. The
# net is found below the two selects by its logic.
set selects [lmap bit {0 1} {eco::pin_net [eco::inst "u_capture.write_select\[$bit\]\$_DFF_PP0_"] Q}]
set found [eco::nets_computing [eco::fanout_nets $selects 2] $selects [eco::table 2 {expr {$row != 0}}]]
set found [lmap net $found {expr {[eco::loads $net] < 8 ? $net : [continue]}}]
if {[llength $found] == 0} {
    error "ECO: no net below the write selects is their OR with room for another input"
}
set capturing [lindex $found 0]
puts "ECO: the capture writes while [$capturing getName] is high"

# Find the word address, the request and the write flag of the register file
set word_bits {}
for {set bit 2} {$bit < 12} {incr bit} {
    lappend word_bits [eco::pin_net [eco::inst "u_apb_bridge.u_apb.hold_addr\[$bit\]\$_DFFE_PP_"] Q]
}
set request [eco::pin_net [eco::inst "u_apb_bridge.u_core.req_valid\$_DFF_PP0_"] Q]
set write [eco::pin_net [eco::inst "u_apb_bridge.u_apb.hold_write\$_DFFE_PP_"] Q]
set write_data_12 [eco::pin_net [eco::inst "u_apb_bridge.u_apb.hold_wdata\[12\]\$_DFFE_PP_"] Q]

# Find the STATUS write strobe
# The W1C flags of STATUS share a strobe, high for a write request to word 3. It is looked for
# among the nets above the four flags, by its logic.
set strobes {}
foreach flag {trig_dropped_flag search_done_flag update_done_flag clipped_flag} {
    set candidates [eco::fanin_nets [eco::pin_net [eco::inst "u_regs.$flag\$_DFF_PP0_"] D] 4]
    set rows [eco::table 12 {expr {($row & 0x3ff) == 3 && ($row >> 10) == 3}}]
    set found [eco::nets_computing $candidates [concat $word_bits [list $request $write]] $rows]
    if {[llength $found] == 0} {
        error "ECO: no STATUS write strobe above $flag"
    }
    lappend strobes [lmap net $found {$net getName}]
}
set shared [lindex $strobes 0]
foreach names [lrange $strobes 1 end] {
    set shared [lmap name $shared {expr {$name in $names ? $name : [continue]}}]
}
set shared [lmap name $shared {expr {[eco::loads [eco::net $name]] < 8 ? $name : [continue]}}]
if {[llength $shared] == 0} {
    error "ECO: the W1C flags share no STATUS write strobe with room for another input"
}
set status_write [eco::net [lindex $shared 0]]
puts "ECO: a STATUS write is strobed by [$status_write getName]"

# Find the address decodes
# The inverted decode of STATUS and the two halves of the ID decode are looked for below the
# address registers by their logic. A half is not zero while a bit of it is set.
set decodes [eco::fanout_nets $word_bits 4]
set found [eco::nets_computing $decodes $word_bits [eco::table 10 {expr {$row != 3}}]]
set found [lmap net $found {expr {[eco::loads $net] < 8 ? $net : [continue]}}]
if {[llength $found] == 0} {
    error "ECO: no inverted STATUS decode with room for another input"
}
set not_status [lindex $found 0]
foreach {half condition} {upper {($row >> 4) != 0} lower {($row & 15) != 0}} {
    set found [eco::nets_computing $decodes $word_bits [eco::table 10 "expr {$condition}"]]
    set found [lmap net $found {expr {[eco::loads $net] < 8 ? $net : [continue]}}]
    if {[llength $found] == 0} {
        error "ECO: no $half half of the word address decodes as not zero"
    }
    set nonzero($half) [lindex $found 0]
}
puts "ECO: [$not_status getName] is low for STATUS, [$nonzero(upper) getName] and\
    [$nonzero(lower) getName] are high for a word address whose upper or lower half is not zero"

# Find the register values of read data bits 8 and 12
# Each read data bit loads a gate whose inputs select the window word, the request, and the
# register values, which read the bit's update count among the rest. Bit 12 ANDs a value term
# that is high for a register value of 1. Bit 8 has an AOI whose C1 input is high for a register
# value of 0.
proc value_pin {bit pattern} {
    set gate [eco::driver [eco::pin_net [eco::inst "u_regs.rsp_rdata\[$bit\]\$_DFF_PP0_"] D]]
    set count [eco::pin_net [eco::inst "u_regs.update_count\[$bit\]\$_DFF_PP0_"] Q]
    if {![string match $pattern [eco::master $gate]]} {
        set gate [eco::driver [eco::pin_net $gate B_N]]
    }
    eco::expect $gate $pattern "the read data gate of bit $bit"
    set pins {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && $count in [eco::fanin_nets [$iterm getNet] 6]} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    if {[llength $pins] != 1} {
        error "ECO: the read data gate of bit $bit has [llength $pins] inputs from the register values"
    }
    return [list $gate [lindex $pins 0]]
}
lassign [value_pin 12 sg13g2_and3_*] value_gate(12) value_pin(12)
lassign [value_pin 8 sg13g2_a221oi_*] value_gate(8) value_pin(8)
if {$value_pin(8) ne "C1"} {
    error "ECO: the register values of bit 8 enter [$value_gate(8) getName] at $value_pin(8), not C1"
}
set values(12) [eco::pin_net $value_gate(12) $value_pin(12)]
set values(8) [eco::pin_net $value_gate(8) $value_pin(8)]
puts "ECO: the register values of bit 12 enter [$value_gate(12) getName]/$value_pin(12) and those of bit 8\
    [$value_gate(8) getName]/$value_pin(8)"

# Find the flag's clock, reset and scan neighbour
# The flag joins the chain ahead of the nearest register on a leaf of clk with room for another
# input, where the leaf reaches the port through buffers alone, so that no clock gate holds its
# edges, and the register's scan enable has room too. The flag takes that leaf and scan enable.
# The reset is the nearest leaf of the core reset tree with room.
proc ungated {net} {
    while 1 {
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
        set driver [eco::driver $net]
        if {![string match sg13g2_buf_* [eco::master $driver]]} {
            return 0
        }
        set net [eco::pin_net $driver A]
    }
}
set neighbour ""
set reset_leaf ""
foreach net [$block getNets] {
    set name [$net getName]
    if {[eco::loads $net] >= 8} {
        continue
    }
    if {[string match clknet_* $name]} {
        set registers [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "CLK" ? [$iterm getInst] : [continue]}}]
        if {[llength $registers] == 0 || [llength $registers] != [eco::loads $net] || ![ungated $net]} {
            continue
        }
        foreach inst $registers {
            if {![string match sg13g2_sdfrbp* [eco::master $inst]] || [string match spare_* [$inst getName]]
                || [eco::loads [eco::pin_net $inst SCE]] >= 8} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
            if {$neighbour eq "" || $distance < $neighbour_distance} {
                set neighbour $inst
                set neighbour_distance $distance
            }
        }
    } elseif {[string match core_reset_tree_* $name]} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                lassign [[$iterm getInst] getLocation] x y
                set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
                if {$reset_leaf eq "" || $distance < $reset_distance} {
                    set reset_leaf $net
                    set reset_distance $distance
                }
            }
        }
    }
}
if {$neighbour eq "" || $reset_leaf eq ""} {
    error "ECO: no register on an ungated leaf of clk or no leaf of the core reset tree has room for the flag"
}
set clock_leaf [eco::pin_net $neighbour CLK]
set chain_link [eco::pin_net $neighbour SCD]
set scan_enable [eco::pin_net $neighbour SCE]
puts "ECO: the flag is clocked by [$clock_leaf getName], reset by [$reset_leaf getName] and joins the chain\
    ahead of [$neighbour getName] on [$scan_enable getName]"

# Note every existing pin that the change moves
set moved {}
proc move {inst pin net} {
    global moved
    lappend moved [list [$inst getName] $pin [[eco::pin_net $inst $pin] getName] [$net getName]]
    eco::connect $inst $pin $net
}

# Detect a high sample in a written word
# A lane is high when the two top bits of its sample differ, so each XNOR is low for a high
# lane. The pairs of lanes are then ORed and gated by the capture's write enable.
foreach lane {0 1 2 3} {
    set spare [dict get $lane_spare $lane]
    set equal($lane) [eco::spare_output $spare Y eco_lane${lane}_top_equal]
    eco::spare_input $spare A $word_bit([expr {12 * $lane + 11}])
    eco::spare_input $spare B $word_bit([expr {12 * $lane + 10}])
}
set high_01 [eco::spare_output spare_32_nand2_1_1 Y eco_lanes01_high]
eco::spare_input spare_32_nand2_1_1 A $equal(0)
eco::spare_input spare_32_nand2_1_1 B $equal(1)
set high_23 [eco::spare_output spare_33_nand2_1_1 Y eco_lanes23_high]
eco::spare_input spare_33_nand2_1_1 A $equal(2)
eco::spare_input spare_33_nand2_1_1 B $equal(3)
set set_n [eco::spare_output spare_34_o21ai_1_1 Y eco_fb_high_set_n]
eco::spare_input spare_34_o21ai_1_1 A1 $high_01
eco::spare_input spare_34_o21ai_1_1 A2 $high_23
eco::spare_input spare_34_o21ai_1_1 B1 $capturing

# Keep the flag until a STATUS write clears bit 12
# A set wins over a clear in the same cycle.
set clear_n [eco::spare_output spare_44_nand2_1_1 Y eco_fb_high_clear_n]
eco::spare_input spare_44_nand2_1_1 A $status_write
eco::spare_input spare_44_nand2_1_1 B $write_data_12
set flag [eco::spare_output $flag_flop Q u_regs.fb_high_flag]
set keep_n [eco::spare_output spare_44_o21ai_1_1 Y eco_fb_high_keep_n]
eco::spare_input spare_44_o21ai_1_1 A1 $flag
eco::spare_level spare_44_o21ai_1_1 A2 0
eco::spare_input spare_44_o21ai_1_1 B1 $clear_n
set flag_next [eco::spare_output spare_44_a21oi_1_1 Y eco_fb_high_next]
eco::spare_input spare_44_a21oi_1_1 A1 $set_n
eco::spare_input spare_44_a21oi_1_1 A2 $keep_n
eco::spare_level spare_44_a21oi_1_1 B1 0

# Make the flag a register of the core
eco::spare_input $flag_flop D $flag_next
eco::spare_input $flag_flop CLK $clock_leaf
eco::spare_input $flag_flop RESET_B $reset_leaf
eco::spare_input $flag_flop SCE $scan_enable
eco::spare_input $flag_flop SCD $chain_link
move $neighbour SCD $flag

# Read the flag as STATUS bit 12
# The flag, gated by the STATUS decode, forces the register value term of bit 12 high.
set flag_read [eco::spare_output spare_44_mux2_1_1 X eco_fb_high_read]
eco::spare_input spare_44_mux2_1_1 A0 $flag
eco::spare_level spare_44_mux2_1_1 A1 0
eco::spare_input spare_44_mux2_1_1 S $not_status
set value_12 [eco::spare_output spare_35_mux2_1_1 X eco_rdata12_values]
eco::spare_input spare_35_mux2_1_1 A0 $values(12)
eco::spare_level spare_35_mux2_1_1 A1 1
eco::spare_input spare_35_mux2_1_1 S $flag_read
move $value_gate(12) $value_pin(12) $value_12

# Read ID version 3
# The inverted register value term of bit 8 is ORed with the word address decodes, which are
# both low for ID, and turned back.
set value_8 [eco::spare_output spare_27_o21ai_1_1 Y eco_rdata8_values]
eco::spare_input spare_27_o21ai_1_1 A1 $nonzero(upper)
eco::spare_input spare_27_o21ai_1_1 A2 $nonzero(lower)
eco::spare_input spare_27_o21ai_1_1 B1 $values(8)
set value_8_n [eco::spare_output spare_27_inv_1_1 Y eco_rdata8_values_n]
eco::spare_input spare_27_inv_1_1 A $value_8
move $value_gate(8) $value_pin(8) $value_8_n

# Check the fanout of every changed net
set changed [eco::changed_nets]
foreach name $changed {
    if {[eco::loads [eco::net $name]] > 8} {
        error "ECO: $name drives [eco::loads [eco::net $name]] inputs, more than the kit's limit of 8"
    }
}

# Write the list of used spares and the moved pins
eco::write_list $build/views/peq_top_eco.tsv
set channel [open $work/moved_pins.tsv w]
foreach row $moved {
    puts $channel [join $row \t]
}
close $channel
set channel [open $work/start_lengths.tsv w]
foreach name $changed {
    set wire [[eco::net $name] getWire]
    if {[dict get $eco::changed $name] ne "new"} {
        puts $channel "$name\t[expr {$wire eq "NULL" ? 0 : [$wire getLength]}]"
    }
}
close $channel
puts "ECO: [llength [lsort -unique [lmap row $eco::rows {lindex $row 0}]]] spares used, [llength $changed] nets changed"

# Hold every net that keeps its wiring and clear the nets that lost pins
# A net that only gained pins keeps its wiring and gets a branch to the new pins. A net that
# lost a pin, and a new net, is routed whole. The nearest branch point of the upper address
# decode leaves its branch too close to the held wiring beside it, so that branch starts at the
# next point.
set branch_gap [expr {$units * 8 / 5}]
set branch_skip [list [$nonzero(upper) getName] 1]
set branches {}
set gaps {}
foreach name [eco::gaining_nets] {
    set net [eco::net $name]
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set skip [expr {[dict exists $branch_skip $name] ? [dict get $branch_skip $name] : 0}]
    set branch [eco::branch $net $branch_gap {Metal2 Metal3} $skip]
    if {$branch eq ""} {
        error "ECO: $name has no Metal2 or Metal3 segment to branch from"
    }
    dict set branches $name [[lindex $branch 0] getName]
    dict set gaps $name [lrange $branch 1 end]
}
set channel [open $work/branches.tsv w]
dict for {name branch} $branches {
    puts $channel "$name\t$branch"
}
close $channel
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

# Route the branches and the other changed nets on Metal2 and Metal3
# Pins are reached from Metal1 through Via1, and every longer run keeps to the two lowest
# routing layers.
set route_started [clock seconds]
set_routing_layers -signal Metal2-Metal3
global_route -verbose
set detailed_route_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/route.tcl]} {
    source $::env(FLOW_HOOKS)/route.tcl
}
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal3 {*}$detailed_route_options \
    -output_drc $build/reports/metal_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO: $violations violations left by the router after [expr {[clock seconds] - $route_started}] s"

# Write the routed nets
# The held wiring is dropped first, since the splice takes only the changed nets from this DEF.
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
puts "ECO: done in [expr {[clock seconds] - $started}] s"
