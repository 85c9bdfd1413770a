# Balanced buffer trees

source flow/lib/sides.tcl

# Read the output limits of a buffer from a Liberty file
# Returns max_capacitance, max_transition and max_fanout of the output pin, with the library's
# defaults where the pin has none, and the largest load at which the output slew stays within
# the target, from the row of the rise and fall transition tables at that input slew.
proc buffer_limits {liberty cell output slew_target} {
    global liberty_text
    if {![info exists liberty_text($liberty)]} {
        set channel [open $liberty]
        set liberty_text($liberty) [read $channel]
        close $channel
    }
    set text $liberty_text($liberty)
    if {![regexp {time_unit\s*:\s*"1ns"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]} {
        error "fanout tree: $liberty is not in ns and pF"
    }

    # Find the cell and its output pin
    if {![regexp -indices "\\ycell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text found]} {
        error "fanout tree: no cell $cell in $liberty"
    }
    set start [lindex $found 1]
    set end [string length $text]
    if {[regexp -indices -start $start {\ycell\s*\(} $text next]} {
        set end [lindex $next 0]
    }
    set body [string range $text $start $end]
    if {![regexp -indices "\\ypin\\s*\\(\\s*\"?$output\"?\\s*\\)" $body found]} {
        error "fanout tree: no pin $output on $cell in $liberty"
    }
    set pin [string range $body [lindex $found 1] end]

    # Take the pin's limits, else the library's
    set limits {}
    foreach attribute {max_capacitance max_transition max_fanout} {
        if {[regexp "\\y$attribute\\s*:\\s*(\[0-9.eE+-\]+)" $pin -> value]} {
            dict set limits $attribute $value
        } elseif {[regexp "\\ydefault_$attribute\\s*:\\s*(\[0-9.eE+-\]+)" $text -> value]} {
            dict set limits $attribute $value
        } else {
            error "fanout tree: no $attribute for $cell/$output in $liberty"
        }
    }

    # Find the load at which each transition table reaches the target
    set budget [dict get $limits max_capacitance]
    foreach table {rise_transition fall_transition} {
        set at [string first $table $pin]
        if {$at < 0} {
            error "fanout tree: no $table on $cell/$output in $liberty"
        }
        set close [string first "\}" $pin $at]
        set strings [regexp -all -inline {"[^"]*"} [string range $pin $at $close]]
        set slews [split [string trim [lindex $strings 0] {"}] ,]
        set loads [split [string trim [lindex $strings 1] {"}] ,]
        set row [expr {[llength $slews] - 1}]
        for {set i 0} {$i < [llength $slews]} {incr i} {
            if {[lindex $slews $i] >= $slew_target} {
                set row $i
                break
            }
        }
        set values [split [string trim [lindex $strings [expr {$row + 2}]] {"}] ,]
        set reach [lindex $loads end]
        for {set j 1} {$j < [llength $loads]} {incr j} {
            set v0 [lindex $values [expr {$j - 1}]]
            set v1 [lindex $values $j]
            if {$v1 >= $slew_target} {
                set c0 [lindex $loads [expr {$j - 1}]]
                set c1 [lindex $loads $j]
                set reach [expr {$v1 > $v0 ? $c0 + ($c1 - $c0) * ($slew_target - $v0) / ($v1 - $v0) : $c0}]
                break
            }
        }
        set budget [expr {min($budget, $reach)}]
    }
    dict set limits budget $budget
    return $limits
}

# Part items {x y ...} into a number of groups of near equal size
# Each cut is across the longer side of the items' bounding box.
proc bisect_items {items count} {
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    lassign [items_box $items] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set first [expr {$count / 2}]
    set size [expr {max(1, min([llength $items] - 1, round([llength $items] * double($first) / $count)))}]
    concat [bisect_items [lrange $sorted 0 [expr {$size - 1}]] $first] \
        [bisect_items [lrange $sorted $size end] [expr {$count - $first}]]
}

proc items_box {items} {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach item $items {
        lassign $item x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    list $x0 $y0 $x1 $y1
}

# Halve every group wider than the diameter, measured as half the box perimeter
proc bound_groups {groups diameter} {
    set bounded {}
    foreach group $groups {
        lassign [items_box $group] x0 y0 x1 y1
        if {[llength $group] > 1 && ($x1 - $x0) + ($y1 - $y0) > $diameter} {
            set bounded [concat $bounded [bound_groups [bisect_items $group 2] $diameter]]
        } else {
            lappend bounded $group
        }
    }
    return $bounded
}

# Place a tree buffer with its centre at a point, clear of the macros and their halos
# A centroid that falls on a macro or a placement blockage moves to the nearest edge from
# which the buffer still stands on its branch's side of the lower memory row.
proc place_tree_buffer {inst x y side} {
    global fanout_tree_obstacles
    set block [ord::get_db_block]
    if {![info exists fanout_tree_obstacles]} {
        set fanout_tree_obstacles {}
        foreach macro [$block getInsts] {
            if {![[$macro getMaster] isBlock]} {
                continue
            }
            set box [$macro getBBox]
            set halo [$macro getHalo]
            set margin {0 0 0 0}
            if {$halo ne "NULL"} {
                set margin [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
            }
            lappend fanout_tree_obstacles [list [expr {[$box xMin] - [lindex $margin 0]}] [expr {[$box yMin] - [lindex $margin 1]}] \
                [expr {[$box xMax] + [lindex $margin 2]}] [expr {[$box yMax] + [lindex $margin 3]}]]
        }
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            lappend fanout_tree_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set core [$block getCoreArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin] + $width, min([$core xMax] - $width, round($x)))}]
    set y [expr {max([$core yMin] + $height, min([$core yMax] - $height, round($y)))}]

    # Try the point, then the edges of the obstacle under it
    set candidates [list [list $x $y]]
    foreach box $fanout_tree_obstacles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $width && $x < $x1 + $width && $y > $y0 - $height && $y < $y1 + $height} {
            set candidates [list \
                [list [expr {$x0 - $width}] $y] [list [expr {$x1 + $width}] $y] \
                [list $x [expr {$y0 - $height}]] [list $x [expr {$y1 + $height}]]]
            set candidates [lsort -real -index 2 [lmap point $candidates {
                lassign $point px py
                list $px $py [expr {abs($px - $x) + abs($py - $y)}]
            }]]
            break
        }
    }
    foreach point $candidates {
        lassign $point px py
        $inst setLocation [expr {round($px - $width / 2)}] [expr {round($py - $height / 2)}]
        $inst setPlacementStatus PLACED
        if {$side eq {} || [memory_side $inst] eq $side} {
            return
        }
    }
}

# Rebuild a large static net as a balanced buffer tree
# The buffers already on the net are taken out and the final loads are grouped by location,
# one side of the lower memory row at a time, into leaf groups within the fanout limit and the
# diameter. The buffers of each level are grouped again up to one buffer a side, and where the
# loads lie on both sides a root buffer beside the driver feeds the two. Every load sees the
# same number of buffers. The tree is kept from later repair by dont_touch, so its sizes are
# chosen here for the slow corner on placement wires. Returns loads, north, levels, buffers
# and area.
proc build_fanout_tree {net prefix args} {
    global cell_lib
    set options [dict merge {-buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -max_diameter 200.0 -max_slew {} -max_fanout {}} $args]
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set root_name [$net getName]
    if {[$net isDoNotTouch]} {
        error "fanout tree: $root_name is dont_touch"
    }

    # Read the limits of each buffer size at the slow corner
    set sizes [dict get $options -buffers]
    set first [[$block getDataBase] findMaster [lindex $sizes 0]]
    if {$first eq "NULL"} {
        error "fanout tree: no cell [lindex $sizes 0]"
    }
    set output {}
    foreach mterm [$first getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            set output [$mterm getName]
        }
    }
    set limits {}
    set slew_limit Inf
    set fanout_limit Inf
    foreach size $sizes {
        set found [buffer_limits $cell_lib(slow) $size $output 0.0]
        set slew_limit [expr {min($slew_limit, [dict get $found max_transition])}]
        set fanout_limit [expr {min($fanout_limit, int([dict get $found max_fanout]))}]
    }
    # Aim each buffer at 0.15 ns, far inside the slew limit. The tree is dont_touch, and with a
    # quarter of the limit the long upper nets were weak enough that repair flagged them as open
    # to crosstalk glitches ahead of the reset pins, which it could then not cure.
    set slew_target [dict get $options -max_slew]
    if {$slew_target eq {}} {
        set slew_target 0.15
    }
    if {$slew_target > $slew_limit} {
        error "fanout tree: target slew $slew_target ns is over the limit of $slew_limit ns"
    }
    foreach size $sizes {
        dict set limits $size [buffer_limits $cell_lib(slow) $size $output $slew_target]
    }
    set fanout $fanout_limit
    if {[dict get $options -max_fanout] ne {}} {
        set fanout [dict get $options -max_fanout]
        if {$fanout > $fanout_limit} {
            error "fanout tree: fanout $fanout is over the limit of $fanout_limit"
        }
    }
    if {$fanout < 2} {
        error "fanout tree: fanout limit $fanout leaves no tree"
    }
    set diameter [expr {[dict get $options -max_diameter] * $units}]

    # Find the driver
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
    } else {
        set ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]
        if {[llength $ports] != 1} {
            error "fanout tree: $root_name has no single driver"
        }
        set box [[lindex [[lindex $ports 0] getBPins] 0] getBBox]
    }
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]

    # Gather the loads behind the buffers
    set loads {}
    set old_buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] ne "INPUT" || $current ne $net} {
                error "fanout tree: [$current getName] on the tree of $root_name reaches port [$bterm getName]"
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set cell [sta::find_liberty_cell $master]
            if {[string match sg13g2_buf_* $master]} {
                if {[$inst isDoNotTouch]} {
                    error "fanout tree: buffer [$inst getName] on $root_name is dont_touch"
                }
                lappend old_buffers $inst
                lappend pending [[$inst findITerm $output] getNet]
            } elseif {$cell ne "NULL" && ([$cell is_inverter] || [$cell is_buffer])} {
                error "fanout tree: $master [$inst getName] stands on the tree of $root_name"
            } elseif {$cell ne "NULL" && [$cell find_liberty_port $pin] ne "NULL" && [sta::liberty_port_property [$cell find_liberty_port $pin] is_register_clock]} {
                error "fanout tree: $root_name reaches clock pin [$inst getName]/$pin"
            } else {
                set box [$inst getBBox]
                lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] \
                    $iterm [memory_side $inst]]
            }
        }
    }
    if {[llength $loads] < 2} {
        error "fanout tree: $root_name has [llength $loads] loads"
    }

    # Take the old buffers and their nets out
    foreach load $loads {
        [lindex $load 2] disconnect
    }
    foreach inst $old_buffers {
        set old_net [[$inst findITerm $output] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
    }
    puts [format "Fanout tree: %s has %d loads behind %d buffers, which are taken out" \
        $root_name [llength $loads] [llength $old_buffers]]

    # Group the loads of each side into leaves
    set sides {}
    foreach side {north south} {
        set items [lmap load $loads { expr {[lindex $load 3] eq $side ? $load : [continue]} }]
        if {[llength $items]} {
            set leaves [bound_groups [bisect_items $items [expr {int(ceil([llength $items] / double($fanout)))}]] $diameter]
            dict set sides $side $leaves
        }
    }

    # Count the levels of the deeper side
    set depth 1
    dict for {side leaves} $sides {
        set count [llength $leaves]
        set levels 1
        while {$count > 1} {
            set count [expr {int(ceil($count / double($fanout)))}]
            incr levels
        }
        set depth [expr {max($depth, $levels)}]
    }

    # Build each side from the leaves up
    # A side that needs fewer levels branches less at each level, so that both sides end at
    # the same depth.
    set master [[$block getDataBase] findMaster [lindex $sizes 0]]
    set input [lindex [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]} }] 0]
    set tree {}
    set tops {}
    dict for {side leaves} $sides {
        set branching 1
        while {$branching ** ($depth - 1) < [llength $leaves]} {
            incr branching
        }
        set groups $leaves
        for {set level $depth} {$level >= 1} {incr level -1} {
            set items {}
            set index 0
            foreach group $groups {
                set name ${prefix}_${side}_${level}_$index
                set buffer [odb::dbInst_create $block $master $name]
                set buffer_net [odb::dbNet_create $block ${name}_net]
                if {$buffer eq "NULL" || $buffer_net eq "NULL"} {
                    error "fanout tree: cannot create $name"
                }
                [$buffer findITerm $output] connect $buffer_net
                foreach member $group {
                    [lindex $member 2] connect $buffer_net
                }
                lassign [items_box $group] x0 y0 x1 y1
                set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
                set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
                place_tree_buffer $buffer $x $y $side
                dict lappend tree $level $buffer
                lappend items [list $x $y [$buffer findITerm $input] $side]
                incr index
            }
            set count [expr {$level == 2 ? 1 : int(ceil([llength $items] / double($branching)))}]
            set groups [bisect_items $items $count]
        }
        lappend tops {*}[lmap item $items {lindex $item 2}]
    }

    # Feed the side tops from the driver, through a root buffer when the tree parts at the row
    set levels $depth
    if {[llength $tops] > 1} {
        set buffer [odb::dbInst_create $block $master ${prefix}_root]
        set buffer_net [odb::dbNet_create $block ${prefix}_root_net]
        [$buffer findITerm $output] connect $buffer_net
        foreach iterm $tops {
            $iterm connect $buffer_net
        }
        place_tree_buffer $buffer $driver_x $driver_y {}
        dict lappend tree 0 $buffer
        set tops [list [$buffer findITerm $input]]
        incr levels
    }
    foreach iterm $tops {
        $iterm connect $net
    }

    # Size the buffers from the leaves up by their load on placement wires
    # The load of a level includes the input pins of the level below, so that level is sized
    # first.
    estimate_parasitics -placement
    set area 0.0
    set buffers 0
    foreach level [lsort -integer -decreasing [dict keys $tree]] {
        foreach buffer [dict get $tree $level] {
            set name [$buffer getName]
            set load [get_property [get_nets ${name}_net] capacitance]
            set chosen {}
            foreach size $sizes {
                if {$load <= [dict get $limits $size budget]} {
                    set chosen $size
                    break
                }
            }
            if {$chosen eq {}} {
                set chosen [lindex $sizes end]
                if {$load > [dict get $limits $chosen max_capacitance]} {
                    error [format "fanout tree: %s drives %.3f pF, over the %.3f pF limit of %s" $name $load \
                        [dict get $limits $chosen max_capacitance] $chosen]
                }
                puts [format "Fanout tree: %s drives %.3f pF, over the slew budget of %s, within its limit" $name $load $chosen]
            }
            if {$chosen ne [[$buffer getMaster] getName]} {
                $buffer swapMaster [[$block getDataBase] findMaster $chosen]
            }
            set area [expr {$area + [sta::liberty_cell_property [sta::find_liberty_cell $chosen] area]}]
            incr buffers
        }
    }

    # Keep the tree from later repair
    # The driver's own net stays open to repair, which can strengthen it without unbalancing the tree.
    dict for {level members} $tree {
        foreach buffer $members {
            $buffer setDoNotTouch 1
            $buffer setSourceType TIMING
            [[$buffer findITerm $output] getNet] setDoNotTouch 1
        }
    }

    # Check the fanout of every tree net
    dict for {level members} $tree {
        foreach buffer $members {
            set count [llength [lmap iterm [[[$buffer findITerm $output] getNet] getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
            if {$count > $fanout} {
                error "fanout tree: [$buffer getName] drives $count loads, over the limit of $fanout"
            }
        }
    }

    set north [llength [lmap load $loads { expr {[lindex $load 3] eq "north" ? 1 : [continue]} }]]
    puts [format "Fanout tree: %s rebuilt as %s, %d loads (%d north and %d south of the lower memory row), %d levels, %d buffers of %.1f um2, slew target %.3f ns" \
        $root_name $prefix [llength $loads] $north [expr {[llength $loads] - $north}] $levels $buffers $area $slew_target]
    dict create loads [llength $loads] north $north levels $levels buffers $buffers area $area
}
