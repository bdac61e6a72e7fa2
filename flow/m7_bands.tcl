# M7 reservation bands

# Return the x range of every band's blockage in database units, guard tracks included
proc m7_band_ranges {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M7]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set half_width [expr {[$layer getWidth] / 2}]

    set period $::env(M7_BAND_PERIOD)
    set reserved $::env(M7_BAND_RESERVED)
    set guard $::env(M7_BAND_GUARD)
    if {[llength $tracks] % $period != 0} {
        error "the die holds [llength $tracks] M7 tracks, not a whole number of $period-track bands"
    }

    # Centre the reserved tracks in each period
    set first [expr {($period - $reserved) / 2 - $guard}]
    set last [expr {$first + $reserved + 2 * $guard - 1}]
    set ranges {}
    for {set start 0} {$start < [llength $tracks]} {incr start $period} {
        set low [expr {[lindex $tracks [expr {$start + $first}]] - $half_width}]
        set high [expr {[lindex $tracks [expr {$start + $last}]] + $half_width}]
        lappend ranges [list $low $high]
    }
    return $ranges
}
