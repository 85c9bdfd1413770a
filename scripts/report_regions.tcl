# Cell area by floorplan region

set stage_input $::env(CHECK_STAGE)
puts "report_regions: reading $stage_input"
source flow/lib/open.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Stop with a FAIL line
proc fail {text} {
    puts "report_regions: FAIL $text"
    error "report_regions: $text"
}

# Convert database units to microns
proc um {value} {
    global units
    expr {$value / double($units)}
}

# Find the four memories by name
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    foreach role {tx0 fb0 tx1 fb1} {
        if {[regexp -nocase "(^|\[_./\])${role}(\[_./\]|\$)" [$inst getName]]} {
            set memory($role) $inst
        }
    }
}
foreach role {tx0 fb0 tx1 fb1} {
    if {![info exists memory($role)]} {
        fail "no memory instance named like $role among [llength $macros] macros, so the sandwich can't be found"
    }
    if {[$memory($role) getHalo] eq "NULL"} {
        fail "[$memory($role) getName] has no halo"
    }
}

# Bound the sandwich by its memories and their halos
# The lower row is the mirrored one, and the filter band ends at the south edge of its halo.
set sandwich_x1 {}
set band_y1 {}
foreach role {tx0 fb0 tx1 fb1} {
    set box [$memory($role) getBBox]
    set halo [$memory($role) getHalo]
    lappend sandwich_x1 [expr {[$box xMax] + [$halo xMax]}]
    if {[$memory($role) getOrient] eq "MX"} {
        lappend band_y1 [expr {[$box yMin] - [$halo yMin]}]
    }
}
if {[llength $band_y1] == 0} {
    fail "no memory is mirrored (MX), so the lower row and the band's north edge can't be found"
}
set sandwich_x1 [tcl::mathfunc::max {*}$sandwich_x1]
set band_y1 [tcl::mathfunc::min {*}$band_y1]

# Find the corridor from the pass-through fences
# The corridor is where the fences of the pass-through stages overlap, a margin beyond the first
# and the last return-path pin. This report lays out floorplans whose corridor runs along the
# core's east edge.
set core [$block getCoreArea]
set corridor_x0 {}
set corridor_x1 {}
foreach name {passthrough_in passthrough_out} {
    set region [$block findRegion $name]
    if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
        fail "no fence $name with one box, so the corridor can't be found"
    }
    lappend corridor_x0 [[lindex [$region getBoundaries] 0] xMin]
    lappend corridor_x1 [[lindex [$region getBoundaries] 0] xMax]
}
if {[lindex $corridor_x0 0] != [lindex $corridor_x0 1]} {
    fail "the pass-through fences begin at different x, so the corridor can't be found"
}
set corridor_x0 [lindex $corridor_x0 0]
if {[tcl::mathfunc::min {*}$corridor_x1] != [$core xMax]} {
    fail "the corridor does not run along the core's east edge"
}

# Lay out the regions
# The four boxes tile the core, so a cell counted in two of them shows in the totals, and a cell
# outside the core is counted as rest. Where the lower row leaves a band south of it, the
# regions are release 5.0's: the band, the sandwich in the north-west, the register column
# east of it and the corridor. Where the rows stand on the core's south and north edges, they
# are the south row, the channel between the rows, the north row with the band above it, and
# the corridor.
if {$band_y1 > [$core yMin]} {
    set regions [list \
        south_band    [list [$core xMin] [$core yMin] $corridor_x0 $band_y1] \
        north_west    [list [$core xMin] $band_y1 $sandwich_x1 [$core yMax]] \
        north_east    [list $sandwich_x1 $band_y1 $corridor_x0 [$core yMax]] \
        east_corridor [list $corridor_x0 [$core yMin] [$core xMax] [$core yMax]]]
    set home(R0) north_west
    set home(MX) north_west
    set filter_region south_band
} else {
    set lower_y1 {}
    set upper_y0 {}
    foreach role {tx0 fb0 tx1 fb1} {
        set box [$memory($role) getBBox]
        set halo [$memory($role) getHalo]
        if {[$memory($role) getOrient] eq "MX"} {
            lappend lower_y1 [expr {[$box yMax] + [$halo yMax]}]
        } else {
            lappend upper_y0 [expr {[$box yMin] - [$halo yMin]}]
        }
    }
    if {[llength $upper_y0] == 0} {
        fail "no memory stands unmirrored in the north row"
    }
    set lower_y1 [tcl::mathfunc::max {*}$lower_y1]
    set upper_y0 [tcl::mathfunc::min {*}$upper_y0]
    set regions [list \
        south_row     [list [$core xMin] [$core yMin] $corridor_x0 $lower_y1] \
        channel       [list [$core xMin] $lower_y1 $corridor_x0 $upper_y0] \
        north_row     [list [$core xMin] $upper_y0 $corridor_x0 [$core yMax]] \
        east_corridor [list $corridor_x0 [$core yMin] [$core xMax] [$core yMax]]]
    set home(R0) north_row
    set home(MX) south_row
    set filter_region channel
}
foreach {region box} $regions {
    lassign $box x0 y0 x1 y1
    puts [format "report_regions: %-13s box (%.2f %.2f) (%.2f %.2f) um" $region [um $x0] [um $y0] [um $x1] [um $y1]]
    if {$x0 >= $x1 || $y0 >= $y1} {
        fail "$region is empty, so the floorplan does not match its plan"
    }
}

# Check that each memory lies in its row's region and in no other
foreach role {tx0 fb0 tx1 fb1} {
    set box [$memory($role) getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set wanted $home([$memory($role) getOrient])
    foreach {region region_box} $regions {
        lassign $region_box x0 y0 x1 y1
        set inside [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
        if {$inside != ($region eq $wanted)} {
            fail "[$memory($role) getName] [expr {$inside ? "lies in" : "lies outside"}] $region"
        }
    }
}

# Units by instance name
# The first pattern that matches decides, so the clock tree takes the clock gates out of
# their units. Cells that the layout tool added or renamed count as other.
set unit_patterns {
    spare       {^spare_}
    clock       {^(clkbuf|memory_clock)|\.u_cell$}
    filter      {^u_fir\.}
    capture     {^(u_capture|u_sequencer|u_sram_(tx|fb)[01])\.}
    estimator   {^u_delay_est\.}
    lms         {^u_lms\.}
    registers   {^(u_regs|u_apb_bridge|u_core_reset|u_apb_reset)\.}
    passthrough {^u_passthrough\.}
}

# Sum the cell area of each region and unit
# Fill cells (class CORE SPACER, sg13g2_fill and sg13g2_decap) and tap cells (CORE WELLTAP,
# of which the kit has none) are left out. A cell counts where its centre lies.
set total 0.0
set excluded_count 0
set excluded_area 0.0
set tap_area 0.0
set unplaced 0
set unit_area {}
foreach {region box} [concat $regions rest {{}}] {
    set area($region) 0.0
    foreach unit [concat [dict keys $unit_patterns] other] {
        dict set unit_area $region $unit 0.0
    }
}
lassign [dict get $regions $filter_region] band_x0 - band_x1 -
foreach third {0 1 2} {
    set band_filter($third) 0.0
}
foreach phase {0 1 2 3} {
    set phase_cells($phase) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr excluded_count
        set excluded_area [expr {$excluded_area + $cell_area}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $cell_area}]
        }
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set total [expr {$total + $cell_area}]
    set unit other
    foreach {name pattern} $unit_patterns {
        if {[regexp $pattern [$inst getName]]} {
            set unit $name
            break
        }
    }
    set cell_box [$inst getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    set homes {}
    foreach {region box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            lappend homes $region
        }
    }
    if {[llength $homes] == 0} {
        set homes rest
    }
    foreach region $homes {
        set area($region) [expr {$area($region) + $cell_area}]
        dict set unit_area $region $unit [expr {[dict get $unit_area $region $unit] + $cell_area}]
    }
    if {$unit eq "filter" && $filter_region in $homes} {
        set third [expr {min(2, int(3.0 * ($x - $band_x0) / ($band_x1 - $band_x0)))}]
        set band_filter($third) [expr {$band_filter($third) + $cell_area}]
    }
    if {[regexp {^u_fir\.phases\\?\[([0-3])\\?\]\.} [$inst getName] -> phase]} {
        lappend phase_cells($phase) [list [um $x] [um $y] $cell_area]
    }
}
if {$unplaced > 0} {
    fail "$unplaced standard cells are not placed"
}
if {$total <= 0.0} {
    fail "the database holds no standard cells"
}

# Print one line per region, its units largest first
set region_sum 0.0
foreach {region box} [concat $regions rest {{}}] {
    set region_sum [expr {$region_sum + $area($region)}]
    set parts {}
    foreach {unit unit_um2} [lsort -real -decreasing -stride 2 -index 1 [dict get $unit_area $region]] {
        if {$unit_um2 > 0.0} {
            lappend parts [format "%s %.0f" $unit $unit_um2]
        }
    }
    if {[llength $parts] == 0} {
        set parts none
    }
    puts [format "report_regions: %-13s %9.1f um2 %5.1f%% %s" $region $area($region) \
        [expr {100.0 * $area($region) / $total}] [join $parts ", "]]
}

# Split the filter's share of its region into thirds, west to east
puts [format "report_regions: filter in the %s by thirds of its width, west %.0f, middle %.0f, east %.0f um2" \
    [string map {_ " "} $filter_region] $band_filter(0) $band_filter(1) $band_filter(2)]

# Give each filter phase its centre and the spans that hold the middle 80% of its area
# Stacked phase strips would show as disjoint y spans, and intermixed phases as shared ones.
proc middle_span {cells index} {
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [lindex $cell 2]}]
    }
    set sum 0.0
    set low {}
    set high {}
    foreach cell [lsort -real -index $index $cells] {
        set sum [expr {$sum + [lindex $cell 2]}]
        if {$low eq "" && $sum >= 0.1 * $total} {
            set low [lindex $cell $index]
        }
        if {$high eq "" && $sum >= 0.9 * $total} {
            set high [lindex $cell $index]
        }
    }
    list $low $high
}
foreach phase {0 1 2 3} {
    if {[llength $phase_cells($phase)] == 0} {
        fail "no filter cell of phase $phase (u_fir.phases\[$phase\]) is placed"
    }
    set sum_area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $phase_cells($phase) {
        lassign $cell x y cell_area
        set sum_area [expr {$sum_area + $cell_area}]
        set sum_x [expr {$sum_x + $x * $cell_area}]
        set sum_y [expr {$sum_y + $y * $cell_area}]
    }
    lassign [middle_span $phase_cells($phase) 0] x_low x_high
    lassign [middle_span $phase_cells($phase) 1] y_low y_high
    puts [format "report_regions: filter phase %d  %8.0f um2, centre (%.0f %.0f) um, middle 80%% in x %.0f to %.0f and y %.0f to %.0f um" \
        $phase $sum_area [expr {$sum_x / $sum_area}] [expr {$sum_y / $sum_area}] $x_low $x_high $y_low $y_high]
}

# Hold the regions to the cell total and to the layout tool's own design area
# The tool's design area counts every instance but the fill cells, so the memories and any
# tap cells are taken off it.
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set tool_area [expr {[rsz::design_area] * 1e12 - $macro_area - $tap_area}]
puts [format "report_regions: total %.1f um2 in the regions, %.1f um2 of standard cells, %.1f um2 by the tool's design area" \
    $region_sum $total $tool_area]
puts [format "report_regions: left out %d fill and tap cells of %.1f um2, of which %.1f um2 are tap cells" \
    $excluded_count $excluded_area $tap_area]
if {abs($region_sum - $total) > 0.01} {
    fail [format "the regions hold %.1f um2 but the cells cover %.1f um2, so regions overlap" $region_sum $total]
}
if {abs($tool_area - $total) > 0.01} {
    fail [format "the cells cover %.1f um2 but the tool counts %.1f um2" $total $tool_area]
}
puts "report_regions: the regions account for every standard cell"
