# Macro placement

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set channel $::env(MACRO_PIN_CHANNEL)
set gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]

proc find_macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "macro $name is not in the netlist"
    }
    return $inst
}

proc macro_width {name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {[[[find_macro $name] getMaster] getWidth] / double($dbu)}
}

proc macro_height {name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {[[[find_macro $name] getMaster] getHeight] / double($dbu)}
}

# Place a macro, with its pins on the M4 tracks, and nudge it back into the core if that snap pushed it out
proc put_macro {name x y orientation} {
    set inst [find_macro $name]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set core [[ord::get_db_block] getCoreArea]
    set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / $dbu}]
    for {set try 0} {$try < 3} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        if {[$box yMax] > [$core yMax]} {
            set y [expr {$y - $pitch}]
        } elseif {[$box yMin] < [$core yMin]} {
            set y [expr {$y + $pitch}]
        } else {
            return
        }
    }
    error "$name does not fit inside the core at $x $y"
}

# Region buffers along the north and south edges, K and V to the west and Q to the east.
# Each pair faces a shared pin channel. North macros keep R0 or MY and south macros MX or R180, so every read bus faces the corridor.
set north_pairs {
    {u_region_k0.u_macro u_region_v0.u_macro}
    {u_region_k1.u_macro u_region_v1.u_macro}
    {u_region_q0.u_macro u_region_q1.u_macro}
}
set south_pairs {
    {u_region_k2.u_macro u_region_v2.u_macro}
    {u_region_k3.u_macro u_region_v3.u_macro}
    {u_region_q2.u_macro u_region_q3.u_macro}
}
set x $core_left
foreach north $north_pairs south $south_pairs {
    lassign $north north_west north_east
    lassign $south south_west south_east
    set width [macro_width $north_west]
    set height [macro_height $north_west]
    put_macro $north_west $x [expr {$core_top - $height}] MY
    put_macro $south_west $x $core_bottom R180
    set east_x [expr {$x + $width + $channel}]
    put_macro $north_east $east_x [expr {$core_top - $height}] R0
    put_macro $south_east $east_x $core_bottom MX
    set x [expr {$east_x + $width + $gap}]
}
set rows_end [expr {$x - $gap}]
set corridor_middle [expr {($core_bottom + $core_top) / 2.0}]

# Index lists at mid-height between the first two channel mouths, facing a channel of their own
set list_width [macro_width u_sorter.u_list_a.u_macro]
set list_height [macro_height u_sorter.u_list_a.u_macro]
set region_width [macro_width u_region_k0.u_macro]
set first_mouth [expr {$core_left + $region_width + $channel}]
set second_mouth [expr {$core_left + 3 * $region_width + $gap + $channel}]
set list_x [expr {($first_mouth + $second_mouth) / 2.0 - $list_width - $channel / 2.0}]
set list_y [expr {$corridor_middle - $list_height / 2.0}]
put_macro u_sorter.u_list_a.u_macro $list_x $list_y MY
put_macro u_sorter.u_list_b.u_macro [expr {$list_x + $list_width + $channel}] $list_y R0

# Output buffers flush with the east edge, pins facing west
set bank_width [macro_width u_outbuf.u_bank0.u_macro]
set bank_height [macro_height u_outbuf.u_bank0.u_macro]
set bank_x [expr {$core_right - $bank_width}]
put_macro u_outbuf.u_bank0.u_macro $bank_x [expr {$core_top - $bank_height}] R0
put_macro u_outbuf.u_bank1.u_macro $bank_x $core_bottom MX

# Tiles at mid-height in the east region, facing a shared pin channel where the read select and broadcast registers sit.
# The pair ends one channel width short of the east edge, which leaves room for the output registers beside the output pins.
set tile_width [macro_width u_gather.u_tile0.u_macro]
set tile_height [macro_height u_gather.u_tile0.u_macro]
set tile_x [expr {$core_right - $channel - 2 * $tile_width - $channel}]
set tile_y [expr {$corridor_middle - $tile_height / 2.0}]
put_macro u_gather.u_tile0.u_macro $tile_x $tile_y MY
put_macro u_gather.u_tile1.u_macro [expr {$tile_x + $tile_width + $channel}] $tile_y R0

# Report the placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "macro %-30s %-6s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}
