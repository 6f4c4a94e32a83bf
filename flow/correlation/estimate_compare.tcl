# Placement-estimate against global-route-estimate setup slack on one
# global-routed database, for the worst endpoints of each path group. It
# separates the wire estimate's error from what routing and repair change.

source $::env(RSC_FLOW_DIR)/common/open_design.tcl
set ::clock_tree_built 1
read_sdc $::env(RSC_SDC)
set_propagated_clock [all_clocks]

# worst endpoints on global-route parasitics
estimate_parasitics -global_routing
set names {}
set routed {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    lappend names [get_full_name [get_property $path endpoint]]
    lappend routed [get_property $path slack]
}

# the same endpoints on placement parasitics
estimate_parasitics -placement
set within 0
set out [open $::env(RSC_SLACKS) w]
foreach name $names slack $routed {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [get_ports $name]
    }
    set placed [get_property $pins slack_max]
    puts $out "$name $slack $placed"
    if {abs($placed - $slack) <= 40.0} {
        incr within
    }
}
close $out
puts "estimate-compare: $within of [llength $names] endpoints with the placement estimate within 40 ps of the global-route estimate"
