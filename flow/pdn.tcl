# Power grid

source [file join [file dirname [info script]] m7_bands.tcl]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed from its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Row rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Place M7 strap pairs in every second gap between reservation bands, so that no strap or via stack enters a band
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ranges [m7_band_ranges]
set m7_width 0.544
set m7_spacing 0.096
set gap_middle [expr {([lindex $ranges 0 1] + [lindex $ranges 1 0]) / 2.0 / $dbu}]
set m7_pitch [expr {2.0 * ([lindex $ranges 1 0] - [lindex $ranges 0 0]) / $dbu}]
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set m7_offset [expr {$gap_middle - $m7_width - $m7_spacing / 2.0 - $core_x}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# Add an M5 strap pair over the first or last sites of every row segment that ends at a memory's halo. Without it the
# M1 and M2 rails of such a segment can end up to 4.7 um past their last via to M5, which gave the worst static drop
# where clock buffers crowd a channel's mouth.
set core_area [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core_area xMin] / double($dbu)}]
set strap_pair [expr {2 * 0.12 + 0.072}]
set regular_straps {}
for {set x [expr {$core_x + 0.3}]} {$x < [$core_area xMax] / double($dbu)} {set x [expr {$x + 5.4}]} {
    lappend regular_straps $x
}
set segment_ends {}
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getBBox]
        if {[$box yMax] <= [$macro yMin] - $::env(MACRO_ROWS_HALO_Y) * $dbu || [$box yMin] >= [$macro yMax] + $::env(MACRO_ROWS_HALO_Y) * $dbu} continue
        set halo [expr {($::env(MACRO_ROWS_HALO_X) + 0.2) * $dbu}]
        if {abs([$box xMax] - [$macro xMin]) <= $halo} {
            lappend segment_ends [expr {[$box xMax] / double($dbu) - $strap_pair}]
        }
        if {abs([$box xMin] - [$macro xMax]) <= $halo} {
            lappend segment_ends [expr {[$box xMin] / double($dbu)}]
        }
    }
}
set edge_straps 0
foreach x [lsort -real -unique $segment_ends] {
    set near 0
    foreach regular $regular_straps {
        if {abs($regular - $x) < 1.0} {
            set near 1
        }
    }
    if {$near} continue
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {2 * [$core_area dx] / double($dbu)}] \
        -offset [format %.3f [expr {$x - $core_x}]] -number_of_straps 1
    lappend regular_straps $x
    incr edge_straps
}
puts "Power grid: $edge_straps M5 strap pairs at row segment ends beside the memories"

# M8 and M9 straps
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 12.288 -offset 2.0

# Vias, with the cut pitches that keep V6 and V8 spacing legal
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid, joining each memory's M4 stripes from M5.
# Its halo is half the row halo, so that the core straps still reach the rails next to a memory.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [[$inst getMaster] getName]
    }
}
set halo_x [expr {$::env(MACRO_ROWS_HALO_X) / 2.0}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) / 2.0}]
set halo [list $halo_x $halo_y $halo_x $halo_y]
define_pdn_grid -name memories -macro -cells [lsort -unique $memories] -orient {R0 MX MY R180} -halo $halo -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
