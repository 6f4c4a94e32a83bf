# Mean clock latency of the partition's registers at each corner, for the
# top's tree. The timing views give the tree builder only the latest
# register, which would clock the top's registers late.

source $::env(RSC_FLOW_DIR)/common/open_design.tcl
source $::env(RSC_FLOW_DIR)/common/clock_arrival.tcl
set ::clock_tree_built 1
read_sdc constraints/rsc_port.flow.sdc
set_clock_latency -source 0 [all_clocks]

set spef [file rootname $::env(RSC_DATABASE)].spef
if {[file exists $spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

set means {}
dict for {clock pins} [::clock_arrival::latencies] {
    foreach corner {slow fast} {
        set sum 0.0
        dict for {pin corners} $pins {
            set sum [expr {$sum + [dict get $corners $corner]}]
        }
        dict set means $clock $corner [format %.1f [expr {1e12 * $sum / [dict size $pins]}]]
    }
}

set out [open $::env(RSC_ABSTRACT_DIR)/rsc_port_latency.tcl w]
puts $out "# mean register clock latency inside rsc_port (ps), by clock and corner"
puts $out "set ::port_mean_latency {$means}"
close $out
puts "port latency: $means"
