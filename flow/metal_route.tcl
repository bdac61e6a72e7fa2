# Metal fix: route the new connections in their window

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
    puts "metal_route: $text"
    flush stdout
}

proc need_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# Read the window. It holds the cells there, the wiring of other nets as obstructions, and the wiring of each
# net that gains a pin as a pin of that net, so that a new branch can end on any of its wires.
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lef_dir $platform/lef
read_lef [need_file $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [need_file $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach memory {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram_256x128} {
    read_lef [need_file $lef_dir/$memory.lef]
}
set window_def [need_file [setting METAL_WINDOW_DEF]]
set out [file normalize [setting METAL_DIR]]
progress "reading $window_def"
read_def $window_def

# Keep the new wiring on M2 to M4, under the LEF view's obstructions of M5 and above, so that the view stays
# as it was and no mask above V3 changes
set_routing_layers -signal M2-M4 -clock M2-M4
set_global_routing_layer_adjustment M2-M4 0.25
progress "global route"
global_route -verbose

progress "detailed route"
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $out/window_drc.rpt -verbose 1

write_def $out/window_routed.def
progress "wrote $out/window_routed.def"
