# Before the global-route stage's repair: the partitions' clk pins are
# balanced again, now on global-route parasitics.
#
# The tree step balances them on placement estimates. Routed, the top's
# registers came out 43 ps later than estimated and the partitions' clk pins
# 22 ps earlier (run 015: registers' mean 721.9 ps, u_port0/clk 275.8 ps,
# against a target of the mean less the partition's own mean latency), so
# every receive input into a partition's root clock gate missed setup by up
# to 72 ps. Global-route parasitics come within a few ps of the routed ones
# (setup -91.3 ps there against -96.2 ps routed, run 015), so the pins are
# measured here and delayed by further buffers where they are early.
#
# With RSC_BALANCE_REPORT=1 the script only measures, on a database whose
# global route is loaded.

source $::env(RSC_FLOW_DIR)/common/clock_arrival.tcl
source $::env(RSC_ABSTRACT_DIR)/rsc_port_latency.tcl

set report_only [expr {[info exists ::env(RSC_BALANCE_REPORT)] && $::env(RSC_BALANCE_REPORT)}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell [lindex $::env(KIT_CLOCK_BUFFERS) 0]
set clock clk

# With the register groups' and repeaters' 500 clock buffers, the stock 25%
# reduction of every layer left 4 overflows on M2 and M4 at 15% usage
# (run 018), and the router asked for 16%. In run 033, with 3,090 hold
# buffers from the tree, 0.20 left 16 overflows at 14.4% usage and 0.15 left
# 4, all in three cells by the rx0 pins at the south edge, where the router
# asked for 9%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.08

if {!$report_only} {
    set_propagated_clock [all_clocks]
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}
estimate_parasitics -global_routing

set ports {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rsc_port"} {
        lappend ports [$inst getName]
    }
}

proc top_mean {clock} {
    set latency [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    set sum 0.0
    dict for {pin corners} $latency {
        set sum [expr {$sum + [dict get $corners slow]}]
    }
    return [expr {1e12 * $sum / [dict size $latency]}]
}

# The legaliser's grid is built by its first run, and insert_buffer needs it.
if {!$report_only} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
}

# Between the tree step and the routed database, register groups moved by
# -36 to +10 ps (run 017), so the groups are balanced again here. Long
# signal wires get repeaters: routed, wires of 160 to 205 um came out at up
# to 353 ps of slew against 320, though repair had left them at 224 on
# these parasitics (run 017).
if {!$report_only} {
    source $::env(RSC_FLOW_DIR)/rsc_top/register_balance.tcl
    foreach round {1 2} {
        global_route -start_incremental
        set added [register_balance::balance $clock 20.0 22.0 16]
        if {$round == 1} {
            repair_design -max_wire_length 150 -slew_margin $::env(SLEW_MARGIN)
        }
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        if {$added == 0} {
            break
        }
    }
}

set mean [top_mean $clock]
set target [expr {$mean - [dict get $::port_mean_latency $clock slow]}]
puts [format "grt balance: top registers %.1f ps, partition %.1f ps, pin target %.1f ps" \
    $mean [dict get $::port_mean_latency $clock slow] $target]

foreach port $ports {
    set name $port/$clock
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] found x y
    set before [::clock_arrival::pin_arrival $name $clock slow]
    set arrival $before
    set step 20.0
    set count 0
    while {!$report_only && $target - $arrival > $step / 2 && $count < 8} {
        global_route -start_incremental
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${port}_${clock}_route_delay_buffer -net_name ${port}_${clock}_route_delay_net
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        set next [::clock_arrival::pin_arrival $name $clock slow]
        set step [expr {$next - $arrival}]
        set arrival $next
        incr count
        if {$step < 1.0} {
            break
        }
    }
    puts [format "grt balance: %s %d buffers, %.1f to %.1f ps for %.1f" $name $count $before $arrival $target]
}
if {!$report_only} {
    set mean [top_mean $clock]
    puts [format "grt balance: top registers %.1f ps after" $mean]
}
