# Constraint check

set stage_input $::env(CHECK_STAGE)
set sdc_mode $::env(CHECK_MODE)
puts "check_constraints: reading $stage_input with the $sdc_mode constraints"

# Read the design and its constraints
# The stage's own reading stops at any warning, such as a constraint that matches nothing.
source flow/lib/open.tcl
puts "check_constraints: every constraint of $sdc_mode matches"

# Look for unconstrained endpoints, missing port delays, unclocked registers and loops
# The spare flops' clocks are tied low on purpose, so their clock pins are taken off the list
# of unclocked pins when a tie cell drives them. Any other finding stays.
with_output_to_variable found {check_setup -verbose}
set kept {}
set spares 0
foreach line [split $found \n] {
    set pin [string trim $line]
    if {[regexp {^spare_[^/ ]+/CLK$} $pin]} {
        set net [[[ord::get_db_block] findInst [file dirname $pin]] findITerm CLK]
        set driver [expr {$net eq "NULL" || [$net getNet] eq "NULL" ? "NULL" : [[$net getNet] getFirstOutput]}]
        if {$driver ne "NULL" && [string match sg13g2_tielo [[[$driver getInst] getMaster] getName]]} {
            incr spares
            continue
        }
    }
    lappend kept $line
}
regsub {Warning: There are [0-9]+ unclocked register/latch pins\.\s*} [join $kept \n] {} rest
if {$spares > 0} {
    puts "check_constraints: $spares spare flop clock pins are tied low, as the spare cells are built"
}
if {[string trim $rest] ne ""} {
    puts $found
    error "check_constraints: check_setup finds the faults above in $sdc_mode mode"
}
puts "check_constraints: no unconstrained endpoint, missing delay, unclocked register or loop in $sdc_mode mode"
