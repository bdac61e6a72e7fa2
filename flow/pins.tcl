# Pin placement

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]

# Return the ports whose names match a pattern
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    return $names
}

# Return the span {low high} in y between the memories that stand at one x, which is the corridor there
proc corridor_at {x} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set low 0.0
    set high [expr {[[[ord::get_db_block] getDieArea] yMax] / $dbu}]
    set middle [expr {$high / 2.0}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] / $dbu > $x || [$box xMax] / $dbu < $x} continue
        if {[$box yMax] / $dbu < $middle} {
            set low [expr {max($low, [$box yMax] / $dbu)}]
        } elseif {[$box yMin] / $dbu > $middle} {
            set high [expr {min($high, [$box yMin] / $dbu)}]
        }
    }
    return [list [expr {$low + 2.0}] [expr {$high - 2.0}]]
}

# Place every signal pin where the product's table has it, fixed, so that the SoC's floorplan takes the block. The
# two-lane block's table is written from release 1.3's abstract by scripts/pin_places.py. The regions below are kept
# as the rule that those places follow, and the check after placement holds the sides.
set placed 0
set table [open $::env(PIN_PLACES)]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
        error "pin places: no port $name in the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}
close $table
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$placed != $ports} {
    error "pin places: $placed pins placed from the table, but the design has $ports signal ports"
}
puts "Pins: $placed placed from [file tail $::env(PIN_PLACES)]"

# Input stream on the west edge, in the corridor
lassign [corridor_at 5.0] low high
set_io_pin_constraint -region left:$low-$high -pin_names [ports_matching {^in_}]

# Output stream on the east edge, between the output buffers
lassign [corridor_at [expr {$die_width - 5.0}]] low high
set_io_pin_constraint -region right:$low-$high -pin_names [ports_matching {^out_}]

# Clocks and resets at the middle of the north edge
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -region top:[expr {$middle - 10.0}]-[expr {$middle + 10.0}] -pin_names {clk rst_n ctl_clk ctl_rst_n}

# Control port east of them, test ports west of them
set_io_pin_constraint -region top:[expr {$middle + 15.0}]-[expr {$middle + 115.0}] -pin_names [ports_matching {^csr_}]
set_io_pin_constraint -region top:[expr {$middle - 115.0}]-[expr {$middle - 15.0}] -pin_names [ports_matching {^(scan_|test_mode)}]
