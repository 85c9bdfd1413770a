# Spare faults on a copy of the final layout

set stage_input 6_final.odb
source flow/lib/open.tcl
set block [ord::get_db_block]

# Read the spares that the change uses
if {![info exists ::env(SPARE_ECO_LIST)] || ![file exists $::env(SPARE_ECO_LIST)]} {
    error "spares_bad: SPARE_ECO_LIST must name the list of used spares"
}
set used {}
set handle [open $::env(SPARE_ECO_LIST)]
while {[gets $handle line] >= 0} {
    if {![string match #* $line]} {
        lassign [split $line \t] group spare master function pin net
        dict set used $spare $pin $net
    }
}
close $handle
if {[dict size $used] == 0} {
    error "spares_bad: $::env(SPARE_ECO_LIST) lists no used spare"
}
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

# Pick a design net, the output of the first register
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
        set design_net [[$inst findITerm Q] getNet]
        break
    }
}
$design_net setDoNotTouch 0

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

file mkdir $build/bad
write_db $build/bad/spares_bad.odb
