# Worst setup path to each endpoint at SS

foreach name {PATHS_LEFS PATHS_LIBS PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "path_groups: $name is not set"
    }
}

# Read the layout and its parasitics
foreach lef $::env(PATHS_LEFS) {
    read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)

# Read the constraints against the built tree
set ::env(SDC_MODE) func
set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# Report one path to each endpoint
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format summary -digits 1 > $::env(PATHS_REPORT)
puts "path_groups: wrote $::env(PATHS_REPORT)"
