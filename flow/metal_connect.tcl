# Metal fix: connect the spare cells

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc progress {text} {
    puts "metal_connect: $text"
    flush stdout
}

# Find an instance by its plain name; the database keeps the DEF's escaped brackets
proc find_inst {block name} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    return $inst
}

proc plain {name} {
    string map {\\ {}} $name
}

proc need_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# Read the base layout
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lef_dir $platform/lef
read_lef [need_file $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [need_file $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach memory {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram_256x128} {
    read_lef [need_file $lef_dir/$memory.lef]
}
set base_def [need_file [setting METAL_BASE_DEF]]
progress "reading $base_def"
read_def $base_def
set block [ord::get_db_block]
set out [file normalize [setting METAL_DIR]]

# Existing nets that the fix reads. Each is checked against the cell that drives it, so that a different base
# stops the stage instead of wiring the wrong signal.
set taps {
    write_access   _022704_  _077997_      NOR2x1_ASAP7_75t_R  "access_valid_q and access_we_q, a register write"
    scale_window   _022707_  _078000_      AND2x2_ASAP7_75t_L  "an aligned address in 0x020 to 0x03C, the SCALE registers"
    axis_enable    _063569_  _116774_      AO21x1_ASAP7_75t_R  "a write to AXIS, or the core reset"
    size_enable    _064105_  _117234_      AO21x2_ASAP7_75t_R  "an accepted write to REGION_SIZE, or the core reset"
    reset          net5849   rebuffer5866  BUFx6f_ASAP7_75t_R  "the core reset, a copy next to the island"
    reset_n        net5843   rebuffer5860  BUFx5_ASAP7_75t_R   "the core reset, active low, a copy next to the island"
    started        _023792_  _079090_      INVx1_ASAP7_75t_R   "the region-started strobe from the loader"
    busy           _047116_  _101542_      OR3x1_ASAP7_75t_R   "BUSY, the region counts differ"
    status_select  _063509_  _116714_      AND2x2_ASAP7_75t_R  "an aligned address 0x00C, STATUS"
    data_2         net7463   rebuffer7480  INVx1_ASAP7_75t_R   "write data bit 2"
    read_2_a       _046498_  _100925_      OR2x2_ASAP7_75t_R   "read data bit 2, first term of the OR into _116725_"
    read_2_b       _009345_  u_csr.g_scale[0].value_q[2]$_DFF_P_  SDFHx2_ASAP7_75t_R  "read data bit 2, SCALE_0 bit 2 inverted"
    chain_in       _017251_  u_sequencer.cur_count_m1[1]$_DFFE_PP_  SDFHx1_ASAP7_75t_R  "scan chain 7 after position 1006"
    scan_enable    scan_enable_0_421  {}  {}  "scan enable of the chain neighbours"
    leaf_clock     clknet_leaf_140_clk  {}  {}  "the ungated clk leaf nearest to island 18"
    tie_low        spare_i18_lo  spare_i18_tielo0  TIELOx1_ASAP7_75t_R  "the island's constant 0"
}
foreach {role net_name driver master meaning} $taps {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "net $net_name ($meaning) is missing"
    }
    if {$driver ne ""} {
        set found 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [plain [[$iterm getInst] getName]] eq $driver
                && [[[$iterm getInst] getMaster] getName] eq $master} {
                set found 1
            }
        }
        if {!$found} {
            error "net $net_name ($meaning) is not driven by $driver ($master)"
        }
    }
    set tap($role) $net_name
    progress "tap $role = $net_name, $meaning"
}

# Check the clock and scan neighbours, and the OR that takes the read term
foreach name {u_sequencer.cur_count_m1[1]$_DFFE_PP_ u_sequencer.cur_count_m1[2]$_DFFE_PP_} {
    set inst [find_inst $block $name]
    if {[[$inst findITerm CLK] getNet] eq "NULL" || [[[$inst findITerm CLK] getNet] getName] ne $tap(leaf_clock)} {
        error "$name is not on $tap(leaf_clock)"
    }
    if {[[[$inst findITerm SE] getNet] getName] ne $tap(scan_enable)} {
        error "$name does not take $tap(scan_enable)"
    }
}
set chain_next [find_inst $block {u_sequencer.cur_count_m1[2]$_DFFE_PP_}]
if {[[[$chain_next findITerm SI] getNet] getName] ne $tap(chain_in)} {
    error "the scan chain does not run from cur_count_m1\[1\] to cur_count_m1\[2\]"
}
set read_or [find_inst $block _116725_]
if {[[$read_or getMaster] getName] ne "OA211x2_ASAP7_75t_R" || [[[$read_or findITerm A1] getNet] getName] ne $tap(read_2_a)
        || [[[$read_or findITerm A2] getNet] getName] ne $tap(read_2_b)} {
    error "_116725_ is not the OA211 that forms read data bit 2"
}

# The new logic on island 18. Flip-flop ff0 holds a configuration write for a cycle, ff1 is CONFIG_LATE.
# Read data bit 2 of core_rdata_q is the inverse of OA211 _116725_, (A1 | A2) & B & C. The read term enters on
# its A pair, which has 137 ps of setup slack where B has 44: A1 and A2 both take (A1 | A2) & !(STATUS selected
# and CONFIG_LATE set), so that the OA211 output falls and the bit reads 1. Each row is instance, pin and net;
# nets named eco_* are new.
set island spare_i18
set wiring [list \
    ${island}_ao0  A1  $tap(write_access) \
    ${island}_ao0  A2  $tap(scale_window) \
    ${island}_ao0  B   $tap(axis_enable) \
    ${island}_ao0  Y   eco_scale_or_axis \
    ${island}_nor0 A   eco_scale_or_axis \
    ${island}_nor0 B   $tap(size_enable) \
    ${island}_nor0 Y   eco_config_write_n \
    ${island}_nor1 A   eco_config_write_n \
    ${island}_nor1 B   $tap(reset) \
    ${island}_nor1 Y   eco_config_write \
    ${island}_ff0  D   eco_config_write \
    ${island}_ff0  CLK $tap(leaf_clock) \
    ${island}_ff0  SE  $tap(scan_enable) \
    ${island}_ff0  SI  $tap(chain_in) \
    ${island}_ff0  QN  eco_config_write_q_n \
    ${island}_nor2 A   $tap(started) \
    ${island}_nor2 B   $tap(busy) \
    ${island}_nor2 Y   eco_idle \
    ${island}_nor3 A   eco_config_write_q_n \
    ${island}_nor3 B   eco_idle \
    ${island}_nor3 Y   eco_late_set \
    ${island}_nand0 A  $tap(write_access) \
    ${island}_nand0 B  $tap(status_select) \
    ${island}_nand0 Y  eco_status_write_n \
    ${island}_inv0 A   eco_status_write_n \
    ${island}_inv0 Y   eco_status_write \
    ${island}_nand1 A  eco_status_write \
    ${island}_nand1 B  $tap(data_2) \
    ${island}_nand1 Y  eco_late_clear_n \
    ${island}_inv1 A   eco_config_late_n \
    ${island}_inv1 Y   eco_config_late \
    ${island}_ao1  A1  eco_config_late \
    ${island}_ao1  A2  eco_late_clear_n \
    ${island}_ao1  B   eco_late_set \
    ${island}_ao1  Y   eco_late_next \
    ${island}_oa0  A1  eco_late_next \
    ${island}_oa0  A2  $tap(tie_low) \
    ${island}_oa0  B   $tap(reset_n) \
    ${island}_oa0  Y   eco_config_late_d \
    ${island}_ff1  D   eco_config_late_d \
    ${island}_ff1  CLK $tap(leaf_clock) \
    ${island}_ff1  SE  $tap(scan_enable) \
    ${island}_ff1  SI  eco_config_write_q_n \
    ${island}_ff1  QN  eco_config_late_n \
    ${island}_nand2 A  eco_config_late \
    ${island}_nand2 B  $tap(reset_n) \
    ${island}_nand2 Y  eco_config_late_live_n \
    ${island}_inv2 A   eco_config_late_live_n \
    ${island}_inv2 Y   eco_config_late_live \
    ${island}_nand3 A  eco_config_late_live \
    ${island}_nand3 B  $tap(status_select) \
    ${island}_nand3 Y  eco_read_late_n \
    ${island}_oa1  A1  $tap(read_2_a) \
    ${island}_oa1  A2  $tap(read_2_b) \
    ${island}_oa1  B   eco_read_late_n \
    ${island}_oa1  Y   eco_read_2_or \
    _116725_       A1  eco_read_2_or \
    _116725_       A2  eco_read_2_or \
    u_sequencer.cur_count_m1\[2\]\$_DFFE_PP_  SI  eco_config_late_n \
]

# Rewire, and list every pin that leaves or joins a net
set changes [open $out/changes.tsv w]
puts $changes "change\tnet\tinstance\tpin"
set used {}
foreach {inst_name pin_name net_name} $wiring {
    set inst_name [subst -nocommands -novariables $inst_name]
    set inst [find_inst $block $inst_name]
    if {$inst eq "NULL"} {
        error "instance $inst_name is missing"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin_name"
    }
    if {[string match spare_* $inst_name] && [lsearch -exact $used $inst_name] < 0} {
        lappend used $inst_name
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "net $net_name is missing"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        puts $changes "create\t$net_name\t-\t-"
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            puts $changes "keep\t$net_name\t$inst_name\t$pin_name"
            continue
        }
        $old setDoNotTouch 0
        $iterm disconnect
        puts $changes "leave\t[$old getName]\t$inst_name\t$pin_name"
    }
    $iterm connect $net
    puts $changes "join\t$net_name\t$inst_name\t$pin_name"
}
close $changes

# Every pin of a used spare must now be wired, apart from supplies and the inputs that the table ties
set tied {}
foreach {inst_name pin_name net_name} $wiring {
    if {$net_name eq $tap(tie_low)} {
        lappend tied "$inst_name/$pin_name"
    }
}
foreach inst_name $used {
    set inst [find_inst $block $inst_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin "$inst_name/[[$iterm getMTerm] getName]"
        if {$net eq "NULL" || ([string match spare_* [$net getName]] && [lsearch -exact $tied $pin] < 0)} {
            error "$pin is still tied or open"
        }
    }
}
set listing [open $out/spares_used.tsv w]
puts $listing "instance\tmaster\tx_um\ty_um"
foreach inst_name $used {
    set inst [find_inst $block $inst_name]
    lassign [$inst getLocation] x y
    puts $listing "$inst_name\t[[$inst getMaster] getName]\t[format %.3f [expr {$x / 1000.0}]]\t[format %.3f [expr {$y / 1000.0}]]"
}
close $listing
progress "[llength $used] spare cells wired on island 18"

write_def $out/connected.def
progress "wrote $out/connected.def"
