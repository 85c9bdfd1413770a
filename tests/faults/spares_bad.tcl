# Spare faults on a copy of the final layout

set stage_input 6_final.odb
source flow/lib/open.tcl
set block [ord::get_db_block]

# Read the spares that the change uses
if {![info exists ::env(SPARE_ECO_LIST)] || ![file exists $::env(SPARE_ECO_LIST)]} {
    error "spares_bad: SPARE_ECO_LIST must name the list of used spares"
}
set used {}
set lines {}
set handle [open $::env(SPARE_ECO_LIST)]
while {[gets $handle line] >= 0} {
    lappend lines $line
    if {![string match #* $line]} {
        lassign [split $line \t] group spare master function pin net
        dict set used $spare $pin $net
    }
}
close $handle
puts "spares_bad: [dict size $used] used spares read from $::env(SPARE_ECO_LIST)"

# Find the first unused spare of a master
proc first_spare {master} {
    global used
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name] && ![dict exists $used $name] && [[$inst getMaster] getName] eq $master} {
            return $inst
        }
    }
    error "spares_bad: no unused spare $master"
}

# Free a spare and its nets for change
proc free_spare {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

# Resize a NAND, remove an AOI, and let a buffer drive an untied OAI input
# The flow keeps spare gates as they are, so each is freed first.
set nand [first_spare sg13g2_nand2_1]
free_spare $nand
$nand swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
puts "spares_bad: [$nand getName] resized to sg13g2_nand2_2"
set aoi [first_spare sg13g2_a21oi_1]
free_spare $aoi
puts "spares_bad: [$aoi getName] removed"
odb::dbInst_destroy $aoi
set buffer [first_spare sg13g2_buf_4]
set oai [first_spare sg13g2_o21ai_1]
free_spare $buffer
free_spare $oai
set net [odb::dbNet_create $block spares_bad_load]
[$buffer findITerm X] connect $net
[$oai findITerm B1] disconnect
[$oai findITerm B1] connect $net
puts "spares_bad: [$buffer getName] drives [$oai getName]/B1"

# Pick two design nets, the outputs of the first two registers
set design_nets {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
        lappend design_nets [[$inst findITerm Q] getNet]
        if {[llength $design_nets] == 2} {
            break
        }
    }
}
lassign $design_nets design_net other_net
$design_net setDoNotTouch 0
$other_net setDoNotTouch 0

# Take an inverter into use and list it, as a change would, when the list names no spare
# The fault on a used spare's input needs a used spare, and a release without a change has none.
if {[dict size $used] == 0} {
    set taken [first_spare sg13g2_inv_1]
    free_spare $taken
    set output [odb::dbNet_create $block spares_bad_used]
    [$taken findITerm A] disconnect
    [$taken findITerm A] connect $other_net
    [$taken findITerm Y] connect $output
    set group [scan [$taken getName] spare_%d_]
    foreach {pin net} [list A [$other_net getName] Y [$output getName]] {
        lappend lines [join [list $group [$taken getName] sg13g2_inv_1 "planted use" $pin $net] \t]
        dict set used [$taken getName] $pin $net
    }
    puts "spares_bad: [$taken getName] taken into use from [$other_net getName] to [$output getName] and listed"
}

# Write the list of used spares of the copy
file mkdir $build/bad
set out [open $build/bad/spares_used.tsv w]
puts $out [join $lines \n]
close $out
puts "spares_bad: wrote the list of used spares of the copy to $build/bad/spares_used.tsv"

# Move an input of a used spare to another net than its list gives
set moved ""
dict for {spare pins} $used {
    set inst [$block findInst $spare]
    dict for {pin listed} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm isInputSignal] && $listed ne [$design_net getName]} {
            set moved $iterm
            break
        }
    }
    if {$moved ne ""} {
        break
    }
}
if {$moved eq ""} {
    error "spares_bad: no used spare has an input to move"
}
free_spare $inst
$moved disconnect
$moved connect $design_net
puts "spares_bad: $spare/$pin moved from $listed to [$design_net getName]"

# Connect an unused inverter to the design as if it were used
set inverter [first_spare sg13g2_inv_1]
free_spare $inverter
set tied [[$inverter findITerm A] getNet]
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $design_net
puts "spares_bad: [$inverter getName]/A moved from [$tied getName] to [$design_net getName], though it is not listed as used"

write_db $build/bad/spares_bad.odb
