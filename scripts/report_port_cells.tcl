# Cells at the ports

set stage_input $::env(REPORT_STAGE)
source flow/lib/open.tcl
puts "report_port_cells: reading $build/$stage_input"
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

# Note a failure and go on
proc fail {text} {
    global failures
    incr failures
    puts "report_port_cells: FAIL $text"
}

# Stop on an input that can't be read
proc stop {text} {
    puts "report_port_cells: FAIL $text"
    error "report_port_cells: $text"
}

# Read the cell that each row of the specification's table puts at the pin
# The pin load check owns the parser of the table, so its rows are taken from it.
set spec doc/spec.rst
set section "Port cells of [file tail $flow_folder]"
if {[catch {exec python3 scripts/check_pin_loads.py --spec $spec --section $section --print-table} table]} {
    stop "cannot read the table of '$section' in $spec: $table"
}
set row_cell {}
foreach line [split [string trim $table] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 3} {
        stop "cannot read the table row '$line'"
    }
    dict set row_cell [lindex $fields 0] [lindex $fields 1]
}
foreach row {input output} {
    if {![dict exists $row_cell $row]} {
        stop "the table of '$section' has no row for every signal $row"
    }
}
set named_ports [lsearch -all -inline -not -regexp [dict keys $row_cell] {^(input|output)$}]
set port_groups {}
foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} group
    dict set port_groups $group 1
}
foreach port $named_ports {
    if {[$block findBTerm $port] eq "NULL" && ![dict exists $port_groups $port]} {
        stop "the design has no port or bus $port of the table"
    }
}
puts "report_port_cells: cells from the table: [join [lmap {row cell} $row_cell { list $row $cell }] {, }]"

# Read the unread inputs from the sign-off allowance
# Only the one entry is read. Its names may run over several lines, and each name holds
# brackets, so the names are taken as the quoted strings of the list.
set allow_file signoff/[file tail $flow_folder].toml
if {[catch {open $allow_file} handle]} {
    stop "cannot read $allow_file: $handle"
}
set entries {}
set entry ""
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*\[} $line]} {
        lappend entries $entry
        set entry ""
    }
    append entry $line \n
}
lappend entries $entry
close $handle
set unread_lists {}
foreach entry $entries {
    if {[regexp {^\s*\[\[allow\]\]} $entry] && [regexp -line {^\s*what\s*=\s*"unread_input"\s*$} $entry]} {
        if {![regexp {(?:^|\n)\s*names\s*=\s*\[((?:\s*"[^"]*"\s*,?)*)\s*\]} $entry -> list]} {
            stop "cannot read the names of the unread inputs in $allow_file"
        }
        lappend unread_lists [lmap {match name} [regexp -all -inline {"([^"]*)"} $list] { set name }]
    }
}
if {[llength $unread_lists] != 1} {
    stop "$allow_file has [llength $unread_lists] entries of unread inputs, not one"
}
set unread [lindex $unread_lists 0]
foreach name $unread {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        stop "the unread input $name of $allow_file is no input of the design"
    }
}
puts "report_port_cells: [llength $unread] unread inputs from $allow_file: [join $unread { }]"

# Give the middle of a port's pin shapes and of a cell in database units
proc pin_middle {bterm} {
    set boxes [lmap bpin [$bterm getBPins] { $bpin getBBox }]
    if {[llength $boxes] == 0} {
        return {}
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

proc cell_middle {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Measure a port's cell and judge its master and distance, and add its line to the report
# Returns the distance in um, or {} where the cell is not placed.
proc judge_cell {port direction inst expected middle others} {
    global units reach lines
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        fail "$direction $port: its cell $name is not placed"
        lappend lines [join [list $port $direction $name $master - - - $others fail] \t]
        return {}
    }
    lassign $middle pin_x pin_y
    lassign [cell_middle $inst] cell_x cell_y
    set dx [expr {abs($cell_x - $pin_x) / $units}]
    set dy [expr {abs($cell_y - $pin_y) / $units}]
    set distance [expr {$dx + $dy}]
    set status pass
    if {$master ne $expected} {
        fail "$direction $port: its cell $name is $master, not $expected"
        set status fail
    }
    if {$distance > $reach} {
        set verb [expr {$direction eq "output" ? "is driven by" : "drives"}]
        fail [format "%s %s %s its cell %s at %.1f um from the pin (%.1f in x, %.1f in y), over %.0f um" \
            $direction $port $verb $name $distance $dx $dy $reach]
        set status fail
    }
    lappend lines [join [list $port $direction $name $master [format %.2f $dx] [format %.2f $dy] [format %.2f $distance] $others $status] \t]
    return $distance
}

# Count cells in words
proc cell_count {count} {
    expr {$count == 1 ? "1 cell" : "$count cells"}
}

# Name the group of a port: its bus, or the port itself
proc port_group {port} {
    regsub {\[[0-9]+\]$} $port {} group
    return $group
}

# Find and judge the cell of every signal port
# A port's own row of the table comes first, then its bus's, then its direction's. An input
# whose cell is the root of a clock tree (a clkbuf_ cell) is reported as a clock.
set reach 35.0
set lines {}
set group_ports {}
set group_distances {}
set group_direction {}
set cells 0
set ports [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
foreach port $ports {
    set bterm [$block findBTerm $port]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set direction [string tolower [$bterm getIoType]]
    set net [$bterm getNet]
    if {$direction eq "input" && $net ne "NULL" && [llength [$net getITerms]] == 1 \
        && [string match clkbuf_* [[[lindex [$net getITerms] 0] getInst] getName]]} {
        set direction clock
    }
    set group [port_group $port]
    set row [expr {$direction eq "output" ? "output" : "input"}]
    if {[dict exists $row_cell $port]} {
        set row $port
    } elseif {[dict exists $row_cell $group]} {
        set row $group
    }
    set expected [dict get $row_cell $row]
    dict lappend group_ports $group $port
    dict set group_direction $group $direction
    set middle [pin_middle $bterm]
    if {$middle eq {}} {
        fail "$direction $port has no pin shape"
        continue
    }
    set iterms {}
    set other_ports {}
    if {$net ne "NULL"} {
        set iterms [$net getITerms]
        set other_ports [lsearch -all -inline -not -exact [lmap other [$net getBTerms] { $other getName }] $port]
    }
    if {[llength $other_ports]} {
        fail "$direction $port shares its net with [join $other_ports {, }]"
    }

    # Inputs and clocks drive exactly one cell, and unread inputs none
    if {$direction in {input clock}} {
        set loads [lmap iterm $iterms { $iterm getInst }]
        if {$port in $unread} {
            if {[llength $loads] == 0} {
                lappend lines [join [list $port unread - - - - - - pass] \t]
                continue
            }
            fail "input $port is unread but drives [cell_count [llength $loads]]: [join [lmap inst $loads { $inst getName }] {, }]"
            foreach inst $loads {
                lappend lines [join [list $port unread [$inst getName] [[$inst getMaster] getName] - - - - fail] \t]
            }
            continue
        }
        if {[llength $loads] == 0} {
            fail "$direction $port drives no cell"
            lappend lines [join [list $port $direction - - - - - - fail] \t]
            continue
        }
        if {[llength $loads] > 1} {
            fail "$direction $port drives [cell_count [llength $loads]], not one: [join [lmap inst $loads { $inst getName }] {, }]"
        }
        foreach inst $loads {
            set distance [judge_cell $port $direction $inst $expected $middle -]
            incr cells
            if {$distance ne {}} {
                dict lappend group_distances $group [list $distance $port]
            }
        }
        continue
    }

    # Outputs are driven by one cell that drives nothing else
    if {$direction ne "output"} {
        fail "port $port is an $direction, which the rule does not cover"
        continue
    }
    set drivers [lmap iterm $iterms { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $drivers] != 1} {
        fail "output $port is driven by [cell_count [llength $drivers]], not one"
        lappend lines [join [list $port output - - - - - - fail] \t]
        continue
    }
    set inst [[lindex $drivers 0] getInst]
    set others {}
    foreach iterm $iterms {
        if {$iterm ne [lindex $drivers 0]} {
            lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && $iterm ne [lindex $drivers 0] && [$iterm getNet] ne "NULL"} {
            lappend others "net [[$iterm getNet] getName]"
        }
    }
    if {[llength $others]} {
        fail "output $port: its cell [$inst getName] also drives [join $others {, }]"
    }
    set distance [judge_cell $port output $inst $expected $middle [expr {[llength $others] ? [join $others ,] : "-"}]]
    incr cells
    if {$distance ne {}} {
        dict lappend group_distances $group [list $distance $port]
    }
}
if {[dict size $group_ports] == 0} {
    stop "the design has no signal ports"
}

# Write the report of every port
regsub {^[0-9]+_} [file rootname [file tail $stage_input]] {} stage_name
set report_file $build/reports/port_cells_$stage_name.tsv
set out [open $report_file w]
puts $out [join {port direction cell master dx_um dy_um distance_um other_loads status} \t]
puts $out [join $lines \n]
close $out
puts "report_port_cells: wrote $report_file"

# Summarize each port group
foreach group [lsort -dictionary [dict keys $group_ports]] {
    set members [dict get $group_ports $group]
    set label $group
    if {[llength $members] > 1 || [lindex $members 0] ne $group} {
        set bits [lmap port $members { scan [string range $port [string length $group] end] {[%d]} }]
        set label "$group\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
    }
    set largest "no cell"
    if {[dict exists $group_distances $group]} {
        set worst [lindex [lsort -real -decreasing -index 0 [dict get $group_distances $group]] 0]
        set largest [format "largest %.1f um at %s" {*}$worst]
    }
    puts [format "report_port_cells: %-20s %-6s %3d ports, %s" $label [dict get $group_direction $group] [llength $members] $largest]
}

# Give the result
set every_distance [concat {*}[dict values $group_distances]]
set signal_ports [llength [concat {*}[dict values $group_ports]]]
if {$failures > 0} {
    puts "report_port_cells: FAIL, $failures failures on $signal_ports signal ports, see $report_file"
    error "report_port_cells: $failures failures"
}
set worst [lindex [lsort -real -decreasing -index 0 $every_distance] 0]
puts [format "report_port_cells: PASS, %d signal ports, %d cells at their pins within %.0f um, largest %.1f um at %s" \
    $signal_ports $cells $reach {*}$worst]
