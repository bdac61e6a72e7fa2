# Layout picture

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show the cells, macros and clock nets, without the supply grid and the fill
set options {}
foreach option {Nets/Power Nets/Ground Nets/Signal Instances/Physical/Fill\ cell Misc/Instances/Names Misc/Instances/Pins} {
    lappend options [list $option false]
}
save_image -width $::env(IMAGE_WIDTH) {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(IMAGE_FILE)
puts "Layout picture: $::env(IMAGE_FILE)"
