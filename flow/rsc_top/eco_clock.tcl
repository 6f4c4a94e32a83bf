# Clock ECO on the routed top, ahead of the timing ECO: each partition's
# clock pins are set against the top's registers again, on extracted
# parasitics. Written as 5_4_eco_clock.odb and its SPEF, which the timing
# ECO then reads with the routed database's SDC.
#
# cts_balance.tcl delays each partition's pins to their target on
# placement estimates. After routing, u_port0 and u_port3, whose feeds run
# the farthest, came 24.5 and 28.6 ps early at the slow corner (run 020),
# and their receive valid inputs missed setup by 7.4 and 11.2 ps. Here a
# pin that is early by more than half a delay buffer gets buffers until the
# next one would bring it no nearer. A late pin is only reported, since
# only a faster feed, built with the tree, can mend it.

source $::env(RSC_FLOW_DIR)/common/open_design.tcl
source $::env(RSC_FLOW_DIR)/common/clock_arrival.tcl
source $::env(RSC_ABSTRACT_DIR)/rsc_port_latency.tcl
read_sdc $::env(RSC_ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RSC_ECO_SPEF)
}
puts "eco clock: before"
source $::env(RSC_FLOW_DIR)/common/report_corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell [lindex $::env(KIT_CLOCK_BUFFERS) 0]

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set ports {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rsc_port"} {
        lappend ports [$inst getName]
    }
}

proc top_mean_latency {clock corner} {
    set latency [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    set sum 0.0
    dict for {pin corners} $latency {
        set sum [expr {$sum + [dict get $corners $corner]}]
    }
    return [expr {1e12 * $sum / [dict size $latency]}]
}

proc report_pins {ports when} {
    foreach clock {clk ring_clk} {
        foreach corner {slow fast} {
            set target [expr {[top_mean_latency $clock $corner] - [dict get $::port_mean_latency $clock $corner]}]
            foreach port $ports {
                set arrival [::clock_arrival::pin_arrival $port/$clock $clock $corner]
                puts [format "eco clock: %s %s/%s %s %.1f ps for %.1f (%+.1f)" \
                    $when $port $clock $corner $arrival $target [expr {$arrival - $target}]]
            }
        }
    }
}
report_pins $ports before

remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

# The new nets have no parasitics until they are extracted at the end, so a
# buffer's step is what the timer sees now, a little under its routed delay.
set added 0
foreach clock {clk ring_clk} {
    set target [expr {[top_mean_latency $clock slow] - [dict get $::port_mean_latency $clock slow]}]
    foreach port $ports {
        set name $port/$clock
        set iterm [$block findITerm $name]
        lassign [$iterm getAvgXY] found x y
        set arrival [::clock_arrival::pin_arrival $name $clock slow]
        set step 20.0
        set count 0
        while {$target - $arrival > $step / 2 && $count < 10} {
            insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${port}_${clock}_eco_delay_buffer -net_name ${port}_${clock}_eco_delay_net
            set next [::clock_arrival::pin_arrival $name $clock slow]
            set step [expr {$next - $arrival}]
            set arrival $next
            incr count
            if {$step < 1.0} {
                break
            }
        }
        incr added $count
        puts [format "eco clock: %s %d buffers, now %.1f ps for %.1f" $name $count $arrival $target]
    }
}

# Only the new buffers may move: every other cell is locked while they are
# legalised.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new cell are routed again.
set nets {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco clock: $added buffers, [dict size $nets] nets to route again"

global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# As in eco_timing.tcl, the clock tree's non-default rule is taken off
# before routing: read back from the database, the router applies it to
# every shape of those nets and raised 823 spacing markers on M1 and M2 in
# its first pass here. The feeds that the clock ECO splits never had it.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "eco clock: non-default rule taken off $ndr_nets clock nets"
if {$added > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_clock_drc.rpt -drc_report_iter_step 1 -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written ahead of extraction, as in the final report:
# written after it, the timing ECO's router found its wires broken on
# 1,679 nets.
write_db $::env(RESULTS_DIR)/5_4_eco_clock.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_clock.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_clock.spef
}
puts "eco clock: after"
report_pins $ports after
source $::env(RSC_FLOW_DIR)/common/report_corners.tcl
