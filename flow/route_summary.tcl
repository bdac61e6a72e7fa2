# Routing summary

# Count the signal nets with two or more pins and no wire
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set out [open $::env(ROUTE_SUMMARY) w]
puts $out "unrouted [llength $unrouted]"
foreach name [lrange $unrouted 0 19] {
    puts $out "unrouted_net $name"
}
close $out
puts "Routing summary: [llength $unrouted] unrouted nets, written to $::env(ROUTE_SUMMARY)"
