# M7 reservation

source [file join [file dirname [info script]] m7_bands.tcl]

# Block M7 over each band for the full die height
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
foreach range [m7_band_ranges] {
    lassign $range low high
    set obstruction [odb::dbObstruction_create $block $layer $low [$die yMin] $high [$die yMax]]
}
puts "M7 reservation: [llength [m7_band_ranges]] bands of $::env(M7_BAND_RESERVED) tracks and $::env(M7_BAND_GUARD) guard track a side"
