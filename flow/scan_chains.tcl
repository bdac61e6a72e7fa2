# Scan chain list

# Return the loads of a net behind buffers and inverters, each as {iterm-or-bterm parity}
proc scan_loads {net parity} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master] || [regexp {^(CK)?INV} $master]} {
            set step [expr {[regexp {^(CK)?INV} $master] ? 1 : 0}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet] [expr {$parity ^ $step}]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads [list $iterm $parity]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend loads [list $bterm $parity]
        }
    }
    return $loads
}

# Return the name of a pin or port
proc scan_pin_name {pin} {
    if {[string match *BTerm* $pin]} {
        return [$pin getName]
    }
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Follow every chain from its scan input and write its order and inversions.
# A register's row says whether it holds the complement of the bit that entered the chain, the last row the same of scan_out.
proc write_scan_chains {path} {
    set block [ord::get_db_block]
    set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
    set out [open $path w]
    puts $out "chain\tclock\tposition\tname\tinverted"
    set total 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set parity 0
        set position 0
        set clock ""
        set seen {}
        while 1 {
            set loads [scan_loads $net $parity]
            if {[llength $loads] != 1} {
                close $out
                set names [lmap load $loads {scan_pin_name [lindex $load 0]}]
                error "scan chain $chain: [llength $loads] scan loads after position $position ([join $names {, }]), expected one"
            }
            lassign [lindex $loads 0] load parity
            if {[string match *BTerm* $load]} {
                if {[$load getName] ne "scan_out\[$chain\]"} {
                    close $out
                    error "scan chain $chain ends on [$load getName]"
                }
                puts $out "$chain\t$clock\tend\t[$load getName]\t$parity"
                break
            }
            set inst [$load getInst]
            if {[dict exists $seen [$inst getName]]} {
                close $out
                error "scan chain $chain loops at [$inst getName]"
            }
            dict set seen [$inst getName] 1
            set domain [scan_clock_root [[$inst findITerm CLK] getNet]]
            if {$clock eq ""} {
                set clock $domain
            } elseif {$domain ne $clock} {
                close $out
                error "scan chain $chain crosses from $clock to $domain at [$inst getName]"
            }
            puts $out "$chain\t$clock\t$position\t[string map {\\ {}} [$inst getName]]\t$parity"
            incr position
            set net [[$inst findITerm QN] getNet]
            set parity [expr {$parity ^ 1}]
        }
        incr total $position
    }
    close $out
    puts "Scan chains: $chains chains, $total registers, listed in $path"
}

# Return the clock port behind a clock net, through buffers, inverters and clock gates
proc scan_clock_root {net} {
    if {[info exists ::scan_clock_roots($net)]} {
        return $::scan_clock_roots($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set input CLK
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input A
        } else {
            error "clock net [$net getName] is driven by [$driver getName], a $master"
        }
        set root [scan_clock_root [[$driver findITerm $input] getNet]]
    }
    set ::scan_clock_roots($net) $root
    return $root
}
