# After the tree: ring_clk takes the channels into the partitions, each
# partition's clock pins are delayed until its registers' mean arrival meets
# that of the top's registers at the slow corner, then the shared repair
# runs.
#
# The tree builder balances a partition by its latest register (the views'
# max_clock_tree_path), some 35 ps after the mean, so the top's registers
# come out that much late against the partition's.

source $::env(RSC_FLOW_DIR)/common/clock_arrival.tcl
source $::env(RSC_ABSTRACT_DIR)/rsc_port_latency.tcl
set ::clock_tree_built 1
read_sdc $::env(RSC_FLOW_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]

set ports {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rsc_port"} {
        lappend ports [$inst getName]
    }
}

# ring_clk enters the partitions on their west edges. Its last buffer goes
# to the strip above the channel, as detours.tcl does for the signals there,
# so the wire runs down the channel and not across the next partition.
foreach port $ports {
    set inst [$block findInst $port]
    set outline [$inst getBBox]
    set x [expr {double([$outline xMin]) / $dbu - $::env(RSC_CHANNEL) / 2}]
    set y [expr {double([$outline yMax]) / $dbu + 2.0}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [[$iterm getBBox] xMin] == [$outline xMin]} {
            insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $port/[[$iterm getMTerm] getName]] \
                -location [list $x $y] -buffer_name clock_detour_buffer -net_name clock_detour_net
        }
    }
}
estimate_parasitics -placement

source $::env(RSC_FLOW_DIR)/rsc_top/clock_wires.tcl
repeat_clock_wires 50.0 120.0
estimate_parasitics -placement

# Two rounds, since a buffer's delay depends on what it drives.
source $::env(RSC_FLOW_DIR)/rsc_top/register_balance.tcl
foreach round {1 2} {
    if {[register_balance::balance clk 20.0 22.0 16] == 0} {
        break
    }
    estimate_parasitics -placement
}

set top_latency [::clock_arrival::latencies [::clock_arrival::macros]]

foreach clock {clk ring_clk} {
    set sum 0.0
    dict for {pin corners} [dict get $top_latency $clock] {
        set sum [expr {$sum + [dict get $corners slow]}]
    }
    set top_mean [expr {1e12 * $sum / [dict size [dict get $top_latency $clock]]}]
    set target [expr {$top_mean - [dict get $::port_mean_latency $clock slow]}]

    foreach port $ports {
        set name $port/$clock
        set iterm [$block findITerm $name]
        lassign [$iterm getAvgXY] found x y
        set before [::clock_arrival::pin_arrival $name $clock slow]
        set arrival $before

        # One buffer adds about 20 ps here; add them while the next one
        # still brings the pin nearer the target.
        set step 20.0
        set count 0
        while {$target - $arrival > $step / 2 && $count < 40} {
            insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${port}_${clock}_delay_buffer -net_name ${port}_${clock}_delay_net
            estimate_parasitics -placement
            set next [::clock_arrival::pin_arrival $name $clock slow]
            set step [expr {$next - $arrival}]
            set arrival $next
            incr count
            if {$step < 1.0} {
                break
            }
        }
        puts [format "port clocks: %s %d buffers, %.1f to %.1f ps for %.1f (top registers %.1f, partition %.1f)" \
            $name $count $before $arrival $target $top_mean [dict get $::port_mean_latency $clock slow]]
    }
}

source $::env(RSC_FLOW_DIR)/common/cts_repair.tcl
