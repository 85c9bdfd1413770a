# Spare faults on a copy of the final layout

set stage_input 6_final.odb
source flow/lib/open.tcl
set block [ord::get_db_block]

# Find the first spare of a master
proc first_spare {master} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
            return $inst
        }
    }
    error "spares_bad: no spare $master"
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

file mkdir $build/bad
write_db $build/bad/spares_bad.odb
