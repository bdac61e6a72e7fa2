# Wiring check of a layout DEF by the router

set def_file $::env(WIRING_DEF)
if {![file readable $def_file]} {
    error "cannot read $def_file"
}

# Read the technology, cells and memories
set lef_dir /opt/orfs/flow/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram_256x128} {
    read_lef $lef_dir/$memory.lef
}

# Read the layout and list every fault
puts "check_wiring: reading $def_file"
read_def $def_file
set faults [check_wiring -verbose]
puts "check_wiring: $def_file: $faults faults"
