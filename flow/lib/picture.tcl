# Layout picture

source [expr {[info exists ::env(PEQ_FLOW)] ? $::env(PEQ_FLOW) : "flow/peq"}]/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lef {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Units, their highlight groups and legend text
# The GUI has eight fixed highlight colours (0 green, 1 yellow, 2 cyan, 3 magenta, 4 red,
# 5 dark green, 6 dark magenta, 7 blue). The first pattern that matches a cell decides, so
# the clock tree comes first and takes the clock gates out of their units. Cells that the
# layout tool added or renamed (port buffers, repair buffers, hold cells, remapped logic)
# match none and stay grey.
set classes {
    clock       4 red           {^(clkbuf|memory_clock)|\.u_cell$}         "clock tree and gates"
    filter      0 green         {^u_fir\.}                                 "filter (u_fir)"
    capture     3 magenta       {^(u_capture|u_sequencer|u_sram_(tx|fb)[01])\.} "capture and sequencer"
    estimator   2 cyan          {^u_delay_est\.}                           "delay estimator (u_delay_est)"
    lms         1 yellow        {^u_lms\.}                                 "LMS (u_lms)"
    registers   6 dark_magenta  {^(u_regs|u_apb_bridge|u_core_reset|u_apb_reset)\.} "registers and APB bridge"
    passthrough 7 blue          {^u_passthrough\.}                         "pass-through (u_passthrough)"
}

# Sort the placed cells into units
# Fill cells are left out, and the memories show by their own drawing.
foreach {class group colour pattern text} $classes {
    set members($class) {}
}
set others 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set name [$inst getName]
    set found 0
    foreach {class group colour pattern text} $classes {
        if {[regexp $pattern $name]} {
            lappend members($class) $name
            set found 1
            break
        }
    }
    if {!$found} {
        incr others
    }
}
foreach {class group colour pattern text} $classes {
    puts [format "picture: %-12s %6d cells in %s" $class [llength $members($class)] $colour]
}
puts [format "picture: %-12s %6d cells in grey" other $others]

# Frame the die with a strip for the legend below it
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($units)}]
set die_y0 [expr {[$die yMin] / double($units)}]
set die_x1 [expr {[$die xMax] / double($units)}]
set die_y1 [expr {[$die yMax] / double($units)}]
set margin [expr {0.03 * ($die_x1 - $die_x0)}]
set legend_height [expr {0.14 * ($die_y1 - $die_y0)}]
set picture_width 1000
set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin - $legend_height}] \
    [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]]

# Draw the picture in an offscreen GUI
# Highlights and labels work only while the GUI runs, so the drawing is handed to a GUI session
# that closes when its script ends.
file delete -force $::env(PICTURE_PNG)
gui::show {
    # Colour the cells of each unit
    foreach {class group colour pattern text} $classes {
        foreach name $members($class) {
            gui::highlight_inst $name $group
        }
    }

    # Write the legend in three columns
    # Each entry is a square in the unit's colour and white text, because blue and dark magenta
    # text is hard to read on black.
    set column_width [expr {($die_x1 - $die_x0) / 3.0}]
    set row_height [expr {$legend_height / 3.5}]
    set text_offset [expr {24.0 * ([lindex $area 2] - [lindex $area 0]) / $picture_width}]
    set entries [concat $classes [list other - gray - "port and repair buffers, remapped logic"]]
    set index 0
    foreach {class group colour pattern text} $entries {
        set x [expr {$die_x0 + ($index % 3) * $column_width}]
        set y [expr {$die_y0 - $margin - (0.5 + $index / 3) * $row_height}]
        add_label -position [list $x $y] -anchor "left center" -color $colour -size 16 "\u25A0"
        add_label -position [list [expr {$x + $text_offset}] $y] -anchor "left center" -color white -size 13 $text
        incr index
    }

    # Hide the wires, the grid, fill cells, cell pins and fence outlines
    # The signal nets stay on, since the block's pins are drawn with them.
    set hidden {
        {Nets/Power} {Nets/Ground}
        {Shape Types/Routing/Segments} {Shape Types/Routing/Vias}
        {Instances/Physical/Fill cell} {Misc/Instances/Pins} {Misc/Regions}
    }
    set options {}
    foreach control $hidden {
        lappend options -display_option [list $control false]
    }
    save_image -width $picture_width -area $area {*}$options $::env(PICTURE_PNG)
} false

# Check that the image was written
if {![file exists $::env(PICTURE_PNG)]} {
    error "picture: no image was written to $::env(PICTURE_PNG)"
}
puts "picture: wrote $::env(PICTURE_PNG)"
