# Layout picture

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show the cells, macros and clock nets, without the supply grid and the fill
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set resolution [expr {$die_width / $::env(IMAGE_WIDTH)}]
set options {}
foreach option {Nets/Power Nets/Ground Nets/Signal Instances/Physical/Fill\ cell Misc/Instances/Names Misc/Instances/Pins} {
    lappend options [list $option false]
}
save_image -area [list 0 0 $die_width $die_height] -resolution $resolution \
    {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(IMAGE_FILE)

# Mark each spare island with a box, because its small cells do not show at this scale
set islands [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_i\d+)_} [$inst getName] -> island]} continue
    set box [$inst getBBox]
    if {[dict exists $islands $island]} {
        lassign [dict get $islands $island] x0 y0 x1 y1
        dict set islands $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[dict size $islands]} {
    set draw {}
    dict for {island box} $islands {
        lassign $box x0 y0 x1 y1
        set left [expr {int($x0 / $dbu / $resolution) - 3}]
        set right [expr {int($x1 / $dbu / $resolution) + 3}]
        set top [expr {int(($die_height - $y1 / $dbu) / $resolution) - 3}]
        set bottom [expr {int(($die_height - $y0 / $dbu) / $resolution) + 3}]
        lappend draw -draw "rectangle $left,$top $right,$bottom"
    }
    exec convert $::env(IMAGE_FILE) -fill none -stroke orange -strokewidth 2 {*}$draw $::env(IMAGE_FILE)

    # Mark the islands that a metal fix uses in red
    set used {}
    if {[info exists ::env(IMAGE_USED_ISLANDS)]} {
        set used $::env(IMAGE_USED_ISLANDS)
    }
    set draw {}
    foreach island $used {
        if {![dict exists $islands $island]} {
            error "no island $island in $::env(IMAGE_DEF)"
        }
        lassign [dict get $islands $island] x0 y0 x1 y1
        set left [expr {int($x0 / $dbu / $resolution) - 6}]
        set right [expr {int($x1 / $dbu / $resolution) + 6}]
        set top [expr {int(($die_height - $y1 / $dbu) / $resolution) - 6}]
        set bottom [expr {int(($die_height - $y0 / $dbu) / $resolution) + 6}]
        lappend draw -draw "rectangle $left,$top $right,$bottom"
    }
    if {[llength $draw]} {
        exec convert $::env(IMAGE_FILE) -fill none -stroke red -strokewidth 4 {*}$draw $::env(IMAGE_FILE)
    }
}
puts "Layout picture: $::env(IMAGE_FILE), [dict size $islands] spare islands marked"
