# Setup slack at the slow corner of the worst endpoints after routing, or
# of the endpoints that list names, on another stage's database

source $::env(RSC_FLOW_DIR)/common/open_design.tcl
# Both databases hold the built tree, so the port budgets are read against
# the registers' mean clock arrival, as the flow reads them after CTS.
set ::clock_tree_built 1
read_sdc $::env(RSC_SDC)
if {$::env(RSC_SPEF) ne ""} {
    read_spef $::env(RSC_SPEF)
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set out [open $::env(RSC_SLACKS) w]
if {$::env(RSC_ENDPOINTS) eq ""} {
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
    }
} else {
    set names [open $::env(RSC_ENDPOINTS)]
    while {[gets $names line] >= 0} {
        set name [lindex $line 0]
        set pins [get_pins -quiet $name]
        if {![llength $pins]} {
            set pins [get_ports -quiet $name]
        }
        if {![llength $pins]} {
            utl::error FLW 980 "endpoint $name not found"
        }
        puts $out "$name [get_property $pins slack_max]"
    }
    close $names
}
close $out
