# Floorplan check

# Read a setting of the flow
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "check_floorplan: $name is not set"
    }
    return [string trim $::env($name)]
}

set failures 0
proc report {ok what} {
    if {$ok} {
        puts "  pass  $what"
    } else {
        puts "  FAIL  $what"
        incr ::failures
    }
}

foreach lef [setting LEF_FILES] {
    read_lef $lef
}
set stage [setting CHECK_STAGE]
read_def [setting CHECK_DEF]
puts "Floorplan check of the $stage design in [setting CHECK_DEF]"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    format %.3f [expr {$value / $::dbu}]
}

# Sort instances into memories and standard cells
set memories {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend memories $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report [expr {[llength $memories] == 18}] "18 memories placed ([llength $memories])"

# Outline
puts "Outline"
set aspect [expr {double([$core dx]) / [$core dy]}]
report [expr {abs($aspect - 1.5) <= 0.015}] "core is a 1.5:1 rectangle ([um [$core dx]] x [um [$core dy]] um, [format %.3f $aspect]:1)"
# The two-lane outline is release 1.3's and fixed, so the 1.5 GHz grade's added stages raise the starting
# utilization. It must stay at or below 66%, which leaves the clock tree, the hold buffers and repair room to reach
# the placed ceiling. The derivative's outline is computed at 62% from its own synthesis, so its starting
# utilization is held near that from below as well, since a larger outline would pass a ceiling alone.
lassign [setting START_UTILIZATION] low high
if {$stage eq "floorplan" && $low > 0} {
    report [expr {$utilization >= $low && $utilization <= $high}] \
        "starting utilization from $low% to $high% in the outline ([format %.1f $utilization]%)"
} elseif {$stage eq "floorplan"} {
    report [expr {$utilization <= $high}] "starting utilization at most $high% in the fixed outline ([format %.1f $utilization]%)"
} else {
    report [expr {$utilization <= 72.0}] "placed utilization at most 72% ([format %.1f $utilization]%)"
}

# Keep-outs round the memories
puts "Memories and keep-outs"
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set outside 0
set overlaps 0
set bad_orientation {}
foreach inst $memories {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    foreach other $memories {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            incr overlaps
        }
    }
    # North memories keep R0 or MY and south ones MX or R180, so that read pins face the corridor
    set orientation [$inst getOrient]
    if {[$box yMax] >= [$core yMax] - $halo_y} {
        set allowed {R0 MY}
    } elseif {[$box yMin] <= [$core yMin] + $halo_y} {
        set allowed {MX R180}
    } else {
        set allowed {R0 MY}
    }
    if {$orientation ni $allowed} {
        lappend bad_orientation "[$inst getName] $orientation"
    }
}
report [expr {$outside == 0}] "every memory inside the core ($outside outside)"
report [expr {$overlaps == 0}] "no memories overlap ($overlaps)"
report [expr {![llength $bad_orientation]}] "north memories R0 or MY, south MX or R180, others R0 or MY ([join $bad_orientation {, }])"

# Standard cells and rows stay out of each memory's halo
set intruders 0
set row_intruders 0
foreach inst $memories {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set c [$cell getBBox]
        if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
            incr intruders
        }
    }
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
            incr row_intruders
        }
    }
}
report [expr {$intruders == 0}] "no standard cell inside a memory's halo ($intruders)"
report [expr {$row_intruders == 0}] "no row inside a memory's halo ($row_intruders)"

# Pin channels: each memory's pin edge faces another memory's pins across 15 to 17 um, or has at least 8 um free
set channel_faults {}
foreach inst $memories {
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set nearest ""
    set clearance 1e12
    foreach other $memories {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$o yMax] <= [$box yMin] || [$o yMin] >= [$box yMax]} continue
        if {$pins_east && [$o xMin] >= [$box xMax]} {
            set gap [expr {[$o xMin] - [$box xMax]}]
        } elseif {!$pins_east && [$o xMax] <= [$box xMin]} {
            set gap [expr {[$box xMin] - [$o xMax]}]
        } else {
            continue
        }
        if {$gap < $clearance} {
            set clearance $gap
            set nearest $other
        }
    }
    if {$nearest eq ""} {
        set clearance [expr {$pins_east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
        set facing 0
    } else {
        set facing [expr {$pins_east != ([$nearest getOrient] in {MY R180})}]
    }
    set width [expr {$clearance / $dbu}]
    if {$facing && ($width < 15.0 || $width > 17.0)} {
        lappend channel_faults "[$inst getName] shares a [format %.2f $width] um channel"
    } elseif {!$facing && $width < 8.0} {
        lappend channel_faults "[$inst getName] has [format %.2f $width] um before its pins"
    }
}
report [expr {![llength $channel_faults]}] "pin channels of 15 to 17 um, or 8 um free before single pin edges ([join $channel_faults {, }])"

# Routing layers
puts "Routing layers"
report [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] "signals route M2 to M7 ([setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER])"
set high_signal {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pins $layer
            } elseif {[[$box getTechLayer] getRoutingLevel] > 7} {
                lappend high_signal [$bterm getName]
            }
        }
    }
}
report [expr {![llength $high_signal]}] "no signal pin above M7 ([llength $high_signal])"
report [expr {[lsort -unique $supply_pins] eq "M9"}] "supply pins on M9 only ([lsort -unique $supply_pins])"
set foreign_high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} {
                incr foreign_high
            }
        }
    }
}
report [expr {$foreign_high == 0}] "M8 and M9 carry supply only ($foreign_high other shapes)"

# M7 reservation bands
puts "M7 reservation"
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set bands [lsort -integer -index 0 $bands]
set period [setting M7_BAND_PERIOD]
set reserved [setting M7_BAND_RESERVED]
set guard [setting M7_BAND_GUARD]
set expected [expr {[llength $tracks] / $period}]
report [expr {[llength $tracks] % $period == 0 && [llength $bands] == $expected}] "[llength $bands] bands over [llength $tracks] M7 tracks, one every $period tracks"

set misaligned 0
set wrong_width 0
set short 0
set starts {}
set blocked_total 0
foreach band $bands {
    lassign $band x0 x1 y0 y1
    set inside {}
    for {set i 0} {$i < [llength $tracks]} {incr i} {
        set x [lindex $tracks $i]
        if {$x - $half_width >= $x0 && $x + $half_width <= $x1} {
            lappend inside $i
        }
    }
    if {![llength $inside]} {
        incr wrong_width
        continue
    }
    set first [lindex $inside 0]
    set last [lindex $inside end]
    if {$x0 != [lindex $tracks $first] - $half_width || $x1 != [lindex $tracks $last] + $half_width} {
        incr misaligned
    }
    if {[llength $inside] != $reserved + 2 * $guard} {
        incr wrong_width
    }
    if {$y0 > [$die yMin] || $y1 < [$die yMax]} {
        incr short
    }
    lappend starts $first
    incr blocked_total [llength $inside]
}
report [expr {$misaligned == 0}] "band edges on the M7 track grid ($misaligned off)"
report [expr {$wrong_width == 0}] "each band blocks $reserved reserved tracks and $guard guard track a side ($wrong_width wrong)"
report [expr {$short == 0}] "bands span the die height ($short short)"
set steps [lsort -unique [lmap a [lrange $starts 0 end-1] b [lrange $starts 1 end] {expr {$b - $a}}]]
report [expr {$steps eq $period}] "bands evenly spaced ($steps tracks apart)"
set reserved_share [expr {100.0 * ($blocked_total - 2 * $guard * [llength $bands]) / [llength $tracks]}]
report [expr {$reserved_share >= 100.0 / 3 - 1e-6}] "at least one third of the M7 tracks reserved ([format %.2f $reserved_share]%)"

# No supply strap or via stack inside a band
set in_band 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
                if {7 ni $levels} continue
            } elseif {[[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            foreach band $bands {
                lassign $band x0 x1
                if {[$box xMin] < $x1 && $x0 < [$box xMax]} {
                    incr in_band
                }
            }
        }
    }
}
report [expr {$in_band == 0}] "no M7 strap or M7 via inside a band ($in_band)"

# Pins, on the placed design
if {$stage eq "placed"} {
    puts "Pins"
    set wrong_side {}
    set unplaced 0
    set middle_low [expr {[$die xMin] + [$die dx] / 3}]
    set middle_high [expr {[$die xMax] - [$die dx] / 3}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set box [$bterm getBBox]
        if {![llength [$bterm getBPins]]} {
            incr unplaced
            continue
        }
        set bpin [lindex [$bterm getBPins] 0]
        if {[$bpin getPlacementStatus] eq "NONE"} {
            incr unplaced
            continue
        }
        if {[string match in_* $name]} {
            set ok [expr {[$box xMin] == [$die xMin]}]
        } elseif {[string match out_* $name]} {
            set ok [expr {[$box xMax] == [$die xMax]}]
        } elseif {$name in {clk ctl_clk rst_n ctl_rst_n}} {
            set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $middle_low && [$box xMax] <= $middle_high}]
        } else {
            set ok [expr {[$box yMax] == [$die yMax]}]
        }
        if {!$ok} {
            lappend wrong_side $name
        }
    }
    report [expr {$unplaced == 0}] "every port placed ($unplaced not)"
    report [expr {![llength $wrong_side]}] "input stream west, output stream east, the rest north with clocks and resets in the middle third ([llength $wrong_side] wrong: [lrange $wrong_side 0 4])"

    # Scan flops everywhere but in synchronizers
    puts "Scan"
    set plain {}
    set scan 0
    set unconnected 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            incr scan
            if {[[$inst findITerm SE] getNet] eq "NULL"} {
                incr unconnected
            }
        } elseif {[string match DFF* $master] && ![regexp {(^|\.)stage[12]_q} [$inst getName]]} {
            lappend plain [$inst getName]
        }
    }
    report [expr {![llength $plain]}] "every flop but the synchronizer stages is a scan flop ($scan scan, [llength $plain] plain)"
    report [expr {$unconnected == 0}] "every scan enable connected ($unconnected open)"
}

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
