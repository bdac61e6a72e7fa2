# Spare cells

# The islands' mix, pitch and tie levels are those of the specification, section Spare cells.

proc spare_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare cells: $name is not set"
    }
    return $::env($name)
}

proc spare_cells {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]

    set pitch_x [expr {round([spare_env SPARE_PITCH_X] * $dbu)}]
    set pitch_y [expr {round([spare_env SPARE_PITCH_Y] * $dbu)}]
    set origin_x [expr {round([spare_env SPARE_ORIGIN_X] * $dbu)}]
    set origin_y [expr {round([spare_env SPARE_ORIGIN_Y] * $dbu)}]
    set nudge [expr {round([spare_env SPARE_NUDGE] * $dbu)}]
    set island_rows [spare_env SPARE_ISLAND_ROWS]
    set kinds [spare_env SPARE_ISLAND]

    # List the island's cells in the order they fill its rows
    set cells {}
    set total_width 0
    foreach {kind master_name count tie} $kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cells: no master $master_name"
        }
        if {$tie ni {lo hi -}} {
            error "spare cells: tie level of $kind is $tie, not lo, hi or -"
        }
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [list "${kind}$n" $master $tie]
            incr total_width [$master getWidth]
        }
    }

    # Collect the row pieces by their bottom edge
    set site_width 0
    set row_height 0
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
        set site_width [[$row getSite] getWidth]
        set row_height [[$row getSite] getHeight]
    }
    set row_ys [lsort -integer [dict keys $rows]]

    # Fill the island's rows to about the same width
    set row_width [expr {int(ceil(double($total_width) / $island_rows / $site_width)) * $site_width}]
    set layout {}
    set row 0
    set x 0
    foreach cell $cells {
        set width [[lindex $cell 1] getWidth]
        if {$x > 0 && $x + $width > $row_width} {
            incr row
            set x 0
        }
        lappend layout [list {*}$cell $x $row]
        incr x $width
    }
    set used_rows [expr {$row + 1}]
    set island_width 0
    foreach entry $layout {
        set island_width [expr {max($island_width, [lindex $entry 3] + [[lindex $entry 1] getWidth])}]
    }

    # Collect the fixed cells by row: tap and end cells, and macros
    set obstacles [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        set box [$inst getBBox]
        foreach y $row_ys {
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                dict lappend obstacles $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    # Check that rows y, y + row height, ... hold [x, x + width) clear of fixed cells
    set fits {{x y width used_rows row_height rows obstacles} {
        for {set r 0} {$r < $used_rows} {incr r} {
            set row_y [expr {$y + $r * $row_height}]
            if {![dict exists $rows $row_y]} {return 0}
            set inside 0
            foreach piece [dict get $rows $row_y] {
                lassign $piece x_min x_max
                if {$x >= $x_min && $x + $width <= $x_max} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {return 0}
            if {[dict exists $obstacles $row_y]} {
                foreach piece [dict get $obstacles $row_y] {
                    lassign $piece x_min x_max
                    if {$x < $x_max && $x + $width > $x_min} {return 0}
                }
            }
        }
        return 1
    }}

    # List the grid points over the core, every other grid row offset by half a column pitch
    set points {}
    set grid_row 0
    for {set y $origin_y} {$y < [$core yMax]} {incr y $pitch_y} {
        if {$y >= [$core yMin]} {
            set offset [expr {($grid_row % 2) * $pitch_x / 2}]
            set first [expr {$origin_x + $offset}]
            while {$first - $pitch_x >= [$core xMin]} {incr first -$pitch_x}
            for {set x $first} {$x < [$core xMax]} {incr x $pitch_x} {
                if {$x >= [$core xMin]} {
                    lappend points [list $x $y $grid_row]
                }
            }
        }
        incr grid_row
    }
    # Add the grid rows below the origin
    set grid_row -1
    for {set y [expr {$origin_y - $pitch_y}]} {$y >= [$core yMin]} {incr y -$pitch_y} {
        set offset [expr {(abs($grid_row) % 2) * $pitch_x / 2}]
        set first [expr {$origin_x + $offset}]
        while {$first - $pitch_x >= [$core xMin]} {incr first -$pitch_x}
        for {set x $first} {$x < [$core xMax]} {incr x $pitch_x} {
            lappend points [list $x $y $grid_row]
        }
        incr grid_row -1
    }
    set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]

    # List the offsets to try, nearest first, in whole sites and whole rows
    set shifts {}
    for {set dy 0} {$dy <= $nudge} {incr dy $row_height} {
        for {set dx 0} {$dx <= $nudge} {incr dx $site_width} {
            if {$dx + $dy > $nudge} break
            foreach sx [expr {$dx ? {1 -1} : {1}}] {
                foreach sy [expr {$dy ? {1 -1} : {1}}] {
                    lappend shifts [list [expr {$dx + $dy}] [expr {$sx * $dx}] [expr {$sy * $dy}]]
                }
            }
        }
    }
    set shifts [lsort -integer -index 0 $shifts]

    set island 0
    set dropped {}
    set moved 0
    set placed_cells 0
    foreach point $points {
        lassign $point px py
        # Centre the island on its point, on sites and rows
        set x0 [expr {[$core xMin] + (($px - $island_width / 2 - [$core xMin]) / $site_width) * $site_width}]
        set y0 [expr {[$core yMin] + (($py - $used_rows * $row_height / 2 - [$core yMin]) / $row_height) * $row_height}]
        set found ""
        foreach shift $shifts {
            lassign $shift distance dx dy
            set x [expr {$x0 + $dx}]
            set y [expr {$y0 + $dy}]
            if {[apply $fits $x $y $island_width $used_rows $row_height $rows $obstacles]} {
                set found [list $x $y]
                if {$distance} {incr moved}
                break
            }
        }
        if {$found eq ""} {
            lappend dropped [format "(%.1f, %.1f)" [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
            continue
        }
        lassign $found x y
        set name [format "spare_i%02d" $island]
        incr island

        # Create the tie nets
        set nets [dict create]
        foreach level {lo hi} {
            set net [odb::dbNet_create $block "${name}_$level"]
            $net setSigType SIGNAL
            dict set nets $level $net
        }
        # Place the cells locked, so that no later legalization moves them
        foreach entry $layout {
            lassign $entry kind master tie cx crow
            set inst [odb::dbInst_create $block $master "${name}_$kind"]
            set row_y [expr {$y + $crow * $row_height}]
            set orient [lindex [lindex [dict get $rows $row_y] 0] 2]
            $inst setOrient $orient
            $inst setLocation [expr {$x + $cx}] $row_y
            $inst setPlacementStatus LOCKED
            incr placed_cells
            if {[string match tie* $kind]} {
                if {[$master getName] eq [lindex $::env(SPARE_TIE_LOW) 0]} {
                    set level lo
                    set out [lindex $::env(SPARE_TIE_LOW) 1]
                } elseif {[$master getName] eq [lindex $::env(SPARE_TIE_HIGH) 0]} {
                    set level hi
                    set out [lindex $::env(SPARE_TIE_HIGH) 1]
                } else {
                    error "spare cells: $kind is [$master getName], which is neither tie cell"
                }
                [$inst findITerm $out] connect [dict get $nets $level]
                $inst setDoNotTouch 1
                continue
            }
            # Tie every input, the clock pins too
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                [$inst findITerm [$mterm getName]] connect [dict get $nets $tie]
            }
            # Keep the logic from repair. Flip-flops stay free of dont_touch, because the tree builder stops on a
            # dont_touch flop, and their tied clock pins keep them out of the tree.
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
        }
        # Keep the tie nets from repair, once connected, because a dont_touch net takes no new pin
        dict for {level net} $nets {
            $net setDoNotTouch 1
        }
    }
    global_connect

    # Report the islands, and stop unless the plan's number of them is placed
    set islands $island
    puts [format "Spare cells: %d islands of %d cells (%d rows, %.3f um wide), %d cells, %d moved from their grid point by up to %.2f um" \
        $islands [llength $layout] $used_rows [expr {double($island_width) / $dbu}] $placed_cells $moved [expr {double($nudge) / $dbu}]]
    puts "Spare cells: [llength $dropped] grid points without room: [join $dropped {, }]"
    if {$islands == 0} {
        error "spare cells: no island placed"
    }
    if {$islands != [spare_env SPARE_PLANNED_ISLANDS]} {
        error "spare cells: $islands islands placed, the plan has [spare_env SPARE_PLANNED_ISLANDS]"
    }
}

spare_cells
