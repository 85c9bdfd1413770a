# Constraint check

set stage_input $::env(CHECK_STAGE)
set sdc_mode $::env(CHECK_MODE)
puts "check_constraints: reading $stage_input with the $sdc_mode constraints"

# Read the design and its constraints
# The stage's own reading stops at any warning, such as a constraint that matches nothing.
source flow/lib/open.tcl
puts "check_constraints: every constraint of $sdc_mode matches"

# Look for unconstrained endpoints, missing port delays, unclocked registers and loops
with_output_to_variable found {check_setup -verbose}
if {[string trim $found] ne ""} {
    puts $found
    error "check_constraints: check_setup finds the faults above in $sdc_mode mode"
}
puts "check_constraints: no unconstrained endpoint, missing delay, unclocked register or loop in $sdc_mode mode"
