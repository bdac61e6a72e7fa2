# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every flop with its scan twin of the same drive and Vt, and tie its SE to scan_en.
# The twin has two more pins, so odb cannot swap the master in place: a new instance takes the old one's name and nets.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
        continue
    }
    # Leave both synchronizer stages as plain flops
    set name [$inst getName]
    if {[regexp {(^|\.)stage[12]_q} $name]} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

# Stop on any other plain flop, which would leave a hole in the chains
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master] && ![regexp {(^|\.)stage[12]_q} [$inst getName]]} {
        error "[$inst getName] is a $master, which has no scan twin"
    }
}
puts "Scan swap: $swapped flops made scan flops, $kept synchronizer stages left plain"
