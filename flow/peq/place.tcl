# Hanoi-PEQ placement

set stage_input 3_1_scan.odb
source flow/lib/open.tcl

# Buffer the ports
# buffer_ports leaves out the test ports under case analysis and some scan inputs, so every
# input that is not yet behind a buffer of its own gets one by name.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $port in {clk pclk} || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set name [regsub -all {[][]} $port _]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name ${name}_input -net_name ${name}_buffered
    puts "Place: input $port buffered by name"
}

# Place for timing
# The placer leaves the netlist alone, so that the large nets come out whole and can be parted
# at the memory row below before repair buffers them.
global_placement -timing_driven -density $placement_density -keep_resize_below_overflow 0

# Drop the fences that only steer global placement
foreach name {channel registers} {
    set region [[ord::get_db_block] findRegion $name]
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Part the large trees at the lower memory row
# Placement buffers a large net without regard to the memories, and its branches then cross
# the lower row many times over. A tree with loads on both sides of the row is rebuilt with
# one branch a side, so that it passes the row once. Clock nets keep their loads for the tree
# builder.
source flow/lib/sides.tcl
proc tree_loads {net} {
    set loads 0
    set sides {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
            return {}
        }
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set below [tree_loads [[$inst findITerm X] getNet]]
            if {$below eq {}} {
                return {}
            }
            incr loads [lindex $below 0]
            foreach side [lindex $below 1] {
                dict incr sides $side
            }
        } else {
            incr loads
            dict incr sides [memory_side $inst]
        }
    }
    list $loads [dict keys $sides]
}
set roots {}
foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[[$inst findITerm A] getNet] getBTermCount] == 0} {
        continue
    }
    set found [tree_loads $net]
    if {$found ne {} && [lindex $found 0] >= 32 && [llength [lindex $found 1]] == 2} {
        lappend roots $net
    }
}
foreach net $roots {
    set counts [split_tree $net sg13g2_buf_8]
    puts [format "Place: %s parted into %d loads north and %d south of the lower memory row" \
        [$net getName] [dict get $counts north] [dict get $counts south]]
}

# Build the reset trees
# Each reset synchronizer drives its registers through its test bypass mux. Repair would
# buffer that net into chains up to 20 buffers deep, so it gets a balanced tree of its own,
# which later repair leaves alone.
source flow/lib/fanout_tree.tcl
foreach {synchronizer prefix} {u_core_reset core_reset_tree u_apb_reset apb_reset_tree} {
    set second [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] $synchronizer.second*]
    if {[llength $second] != 1} {
        error "place: no single second stage in $synchronizer"
    }
    set flop [[ord::get_db_block] findInst [lindex $second 0]]
    set bypass [lmap iterm [[[$flop findITerm Q] getNet] getITerms] {
        expr {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $bypass] != 1} {
        error "place: $synchronizer.second does not drive a single bypass mux"
    }
    build_fanout_tree [[[lindex $bypass 0] findITerm X] getNet] $prefix
}

# Repair slew, load and fanout
# The test nets are held by case analysis in functional mode, so they are named to get their trees too.
estimate_parasitics -placement
repair_design -case_ports
global_connect
write_db $build/3_2_global.odb
write_def $build/3_2_global.def

# Legalize and repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -report_file_name $build/reports/placement.rpt
global_connect
write_db $build/3_3_detail.odb
write_def $build/3_3_detail.def
