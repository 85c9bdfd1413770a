# Port timing by port group

proc fail {message} {
    puts "report_port_timing: FAIL $message"
    exit 1
}

# Take the stage and corner
foreach name {REPORT_STAGE REPORT_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set stage_input $::env(REPORT_STAGE)
set corners [list $::env(REPORT_CORNER)]
set sdc_mode func
set sdc_file constraints/peq_func.sdc
set ::clock_tree_built 1
set database [expr {[info exists ::env(PEQ_BUILD)] ? $::env(PEQ_BUILD) : "build/flow"}]/$stage_input
if {![file exists $database]} {
    fail "no database $database"
}

# Open the stage at one corner with its extracted wires
# Setup is read at the slow corner and hold at the fast one, as sign-off judges them.
switch $corners {
    slow {set side max; set check setup}
    fast {set side min; set check hold}
    default {fail "the report holds the slow and fast corners, not $corners"}
}
puts "report_port_timing: reading $stage_input in func at the $corners corner"
if {[catch {source flow/lib/open.tcl} message]} {
    fail "cannot open $stage_input: $message"
}
# A stage before routing is read with the placement estimates of its wires instead
# (REPORT_WIRES=placement), as the flow reads it.
set wires [expr {[info exists ::env(REPORT_WIRES)] && $::env(REPORT_WIRES) ne "" ? $::env(REPORT_WIRES) : "extracted"}]
if {$wires eq "placement"} {
    if {[catch {estimate_parasitics -placement} message]} {
        fail "cannot estimate the wires: $message"
    }
} elseif {$wires eq "extracted"} {
    source flow/lib/parasitics.tcl
    if {[catch {read_parasitics ""} message]} {
        fail "cannot extract the wires: $message"
    }
} else {
    fail "REPORT_WIRES is $wires, not placement or extracted"
}
puts "report_port_timing: wires $wires"
if {[catch {read_constraints} message]} {
    fail "cannot read the constraints again: $message"
}

# Report the worst path of each port group
set groups {
    {tx_in in {tx_in_data[*] tx_in_valid}}
    {fb_in in {fb_in_data[*]}}
    {rp_in in {rp_in_data[*] rp_in_valid}}
    {apb_in in {psel penable pwrite paddr[*] pwdata[*]}}
    {scan_in in {scan_in[*]}}
    {tx_out out {tx_out_data[*] tx_out_valid}}
    {rp_out out {rp_out_data[*] rp_out_valid}}
    {apb_out out {prdata[*] pready pslverr}}
    {scan_out out {scan_out[*]}}
}
foreach group $groups {
    lassign $group name direction patterns
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        fail "no ports match $patterns"
    }
    if {$direction eq "in"} {
        set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        fail "no timed path at the $name ports"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "report_port_timing: %-8s %s %s %+.3f ns, %s -> %s" $name $corners $check $slack $start $end]
}
puts "report_port_timing: done"
