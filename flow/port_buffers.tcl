# Port buffers to their pins
#
# Timing-driven global placement pulls a port's buffer towards its loads: in a trial of the hold buffer work the
# buffer of csr_req stood 81 um from its pin, so the port itself carried 12 fF of wire, and the hand-off view's
# hold arc on it was 5.7 ps off the block's own timing. Each buffer or inverter that is the only cell on a port's
# net goes back next to the pin, so that the port carries one short wire and the input pin capacitance the
# interface states; the repair after placement then buffers the longer net behind it. Detailed placement
# legalizes the cells moved here.

proc port_buffers_to_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    set longest 0.0
    set longest_port ""
    set total 0.0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set inst [[lindex $iterms 0] getInst]
        set master [$inst getMaster]
        if {![regexp {^(BUF|INV)} [$master getName]] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        if {[llength [$bterm getBPins]] == 0} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        lassign [$inst getLocation] old_x old_y
        set distance [expr {double(abs($old_x - $x) + abs($old_y - $y)) / $dbu}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
        set total [expr {$total + $distance}]
        if {$distance > $longest} {
            set longest $distance
            set longest_port [$bterm getName]
        }
    }
    if {!$moved} {
        error "port buffers: no port buffer found"
    }
    puts [format "Port buffers: %d moved to their pins, %.1f um on average, %.1f um at most (%s)" \
        $moved [expr {$total / $moved}] $longest $longest_port]
}

port_buffers_to_pins
