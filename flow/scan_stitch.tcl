# Scan stitching and scan enable tree

source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]

# Return the centre of an instance in database units
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place a new cell at a point, clamped into the core; detailed placement legalizes it later
proc put_cell {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Return the point inside the core next to a port
proc port_point {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the scan flops by the clock port at the root of their tree
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp {(^|\.)stage[12]_q} [$inst getName]]} {
        error "synchronizer stage [$inst getName] is a scan flop"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "[$inst getName] is stitched already"
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    dict lappend domains $root [list {*}[centre $inst] $inst]
}
if {[lsort [dict keys $domains]] ne {clk ctl_clk}} {
    error "scan flops in clock domains [dict keys $domains], expected clk and ctl_clk"
}
puts "Scan stitch: [llength [dict get $domains clk]] flops on clk, [llength [dict get $domains ctl_clk]] on ctl_clk"

# Split a list of {x y inst} into parts of the given sizes, by x first and then by y inside each column
proc split_grid {points sizes columns} {
    set rows [expr {[llength $sizes] / $columns}]
    set points [lsort -integer -index 0 $points]
    set parts {}
    set start 0
    for {set column 0} {$column < $columns} {incr column} {
        set column_sizes [lrange $sizes [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]
        set count [tcl::mathop::+ {*}$column_sizes]
        set column_points [lsort -integer -index 1 [lrange $points $start [expr {$start + $count - 1}]]]
        incr start $count
        set row_start 0
        foreach size $column_sizes {
            lappend parts [lrange $column_points $row_start [expr {$row_start + $size - 1}]]
            incr row_start $size
        }
    }
    return $parts
}

# Order a part in vertical stripes, down one stripe and up the next.
# An even number of stripes brings the chain back to the north edge, where its scan ports are.
proc serpentine {points stripe_width} {
    set xs [lmap point $points {lindex $point 0}]
    set left [tcl::mathfunc::min {*}$xs]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1}]
    set stripes [expr {max(2, 2 * int(ceil($width / (2.0 * $stripe_width))))}]
    set ordered {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set members {}
        foreach point $points {
            if {min(int(([lindex $point 0] - $left) * $stripes / $width), $stripes - 1) == $stripe} {
                lappend members $point
            }
        }
        set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
        lappend ordered {*}[lsort -integer $direction -index 1 $members]
    }
    return $ordered
}

# Cut the core clock's flops into balanced chains on a grid of regions, and keep the control clock's flops in one chain
set core_chains $::env(SCAN_CORE_CHAINS)
set columns $::env(SCAN_GRID_COLUMNS)
set flops [dict get $domains clk]
set base [expr {[llength $flops] / $core_chains}]
set extra [expr {[llength $flops] % $core_chains}]
set sizes {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend sizes [expr {$base + ($chain < $extra)}]
}
set stripe_width [expr {round($::env(SCAN_STRIPE_WIDTH) * $dbu)}]
set chains {}
foreach part [split_grid $flops $sizes $columns] {
    lappend chains [serpentine $part $stripe_width]
}
lappend chains [serpentine [dict get $domains ctl_clk] $stripe_width]

# Remove the tie cell that held a scan output low
proc untie {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
            error "scan output net [$net getName] is driven by [$inst getName]"
        }
        $iterm disconnect
        odb::dbInst_destroy $inst
    }
}

# Stitch each chain from its buffered scan input through every flop's QN to its buffered scan output
set index 0
foreach chain $chains {
    lassign [port_point "scan_in\[$index\]"] x y
    set input_buffer [odb::dbInst_create $block $port_buffer scan_input_buffer_$index]
    put_cell $input_buffer $x [$core yMax]
    [$input_buffer findITerm A] connect [[$block findBTerm "scan_in\[$index\]"] getNet]
    set net [odb::dbNet_create $block scan_input_$index]
    [$input_buffer findITerm Y] connect $net
    foreach point $chain {
        set inst [lindex $point 2]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $net
        }
    }
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    untie $port_net
    lassign [port_point "scan_out\[$index\]"] x y
    set output_buffer [odb::dbInst_create $block $port_buffer scan_output_buffer_$index]
    put_cell $output_buffer $x [$core yMax]
    [$output_buffer findITerm A] connect $net
    [$output_buffer findITerm Y] connect $port_net
    incr index
}
puts "Scan stitch: [llength $chains] chains of [join [lmap chain $chains {llength $chain}] { }] flops"

# Collect the scan enable's loads behind the buffers that placement gave it, which must not invert it
set enable_port [[$block findBTerm scan_en] getNet]
set enable_root $enable_port
set port_loads [$enable_port getITerms]
if {[llength $port_loads] == 1 && [string match input* [[[lindex $port_loads 0] getInst] getName]]} {
    set enable_root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set old_buffers {}
set old_nets {}
set enable_loads {}
set pending [list [list $enable_root 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            lappend old_buffers $inst
            set output [[$inst findITerm Y] getNet]
            lappend old_nets $output
            lappend pending [list $output [expr {$parity ^ [regexp {^(INV|CKINV)} $master]}]]
        } elseif {$parity} {
            error "scan enable reaches [$inst getName] inverted"
        } else {
            lappend enable_loads $iterm
        }
    }
}

# Take the old buffers out
foreach iterm $enable_loads {
    $iterm disconnect
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}

# Split a list of {x y object} across its longer side into as few groups as the fanout allows, each of about the same size
proc cluster {points fanout} {
    set groups [expr {([llength $points] + $fanout - 1) / $fanout}]
    if {$groups <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set cut [expr {round([llength $points] * double($groups / 2) / $groups)}]
    concat [cluster [lrange $points 0 [expr {$cut - 1}]] $fanout] [cluster [lrange $points $cut end] $fanout]
}

# Build the scan enable tree from the loads up, a buffer at the centre of each cluster, until one cluster is left under the port.
# Each level names its buffer cell and fanout.
set points [lmap iterm $enable_loads {list {*}[centre [$iterm getInst]] $iterm}]
set level 0
set tree_buffers 0
foreach {cell fanout} $::env(SCAN_ENABLE_TREE) {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "no cell $cell for the scan enable tree"
    }
    set next {}
    set group 0
    foreach members [cluster $points $fanout] {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / double([llength $members]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / double([llength $members]))}]
        set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$group]
        put_cell $buffer $x $y
        set net [odb::dbNet_create $block scan_enable_${level}_$group]
        [$buffer findITerm Y] connect $net
        foreach point $members {
            set load [lindex $point 2]
            if {[string match *ITerm* $load]} {
                $load connect $net
            } else {
                [$load findITerm A] connect $net
            }
        }
        lappend next [list $x $y $buffer]
        incr group
        incr tree_buffers
    }
    set points $next
    incr level
}
if {[llength $points] != 1} {
    error "the scan enable tree ends in [llength $points] buffers, expected one: widen its top level"
}
[[lindex $points 0 2] findITerm A] connect $enable_root
puts "Scan enable: [llength $old_buffers] placement buffers replaced by a tree of $tree_buffers buffers in $level levels over [llength $enable_loads] pins"

# Give test_mode a port buffer, which the flow leaves out on a port under case analysis
set test_net [[$block findBTerm test_mode] getNet]
set test_loads [$test_net getITerms]
if {[llength $test_loads] != 1 || ![string match BUF* [[[[lindex $test_loads 0] getInst] getMaster] getName]]} {
    lassign [port_point test_mode] x y
    set test_buffer [odb::dbInst_create $block $port_buffer test_mode_buffer]
    put_cell $test_buffer $x [$core yMax]
    set buffered [odb::dbNet_create $block test_mode_buffered]
    foreach iterm $test_loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$test_buffer findITerm A] connect $test_net
    [$test_buffer findITerm Y] connect $buffered
    puts "Scan stitch: test_mode buffered for [llength $test_loads] loads"
}

# Record the chains
write_scan_chains $::env(SCAN_CHAIN_FILE)
