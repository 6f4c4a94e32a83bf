# After the tree: each partition clock pin gets a feed of its own from its
# clock port, and each is delayed until the partition registers' mean
# arrival meets that of the top's registers at the slow corner. Then the
# shared repair runs.
#
# On the tree, the partitions were clocked as macros with their insertion
# delay, so the builder put 450 ps of delay buffers ahead of the top's
# registers. The top's registers came at 918 ps and the partitions' pins at
# 567 ps on global-route parasitics, and 5% of that latency on each side of
# every path between the levels cost the receive valid inputs their setup
# (-19.0 ps, run 020). Fed from the port, the pins need only a few delay
# buffers, and the top's registers come near 690 ps. The ring_clk pins,
# still on the tree, came 120 to 253 ps after their target once routed, and
# the flat hold check at the ring outputs missed by 42 ps (run 020).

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

# Each partition clock pin gets its own feed from its clock port: a row of
# the largest clock buffers, about 60 um apart, along the top of the strip
# and down to the pin. It reaches the pin well ahead of the top's
# registers, and the delay buffers below then set the pin's arrival. The
# ring_clk pins sit on the partitions' west edges, so their feeds come down
# the middle of the channel beside them and not across the partition.
set feed_cell [lindex $::env(KIT_CLOCK_BUFFERS) 2]
set feed_master [[ord::get_db] findMaster $feed_cell]
set feed_spacing 60.0
foreach {iterm old_net} $::port_clock_pins {
    set inst [$iterm getInst]
    set name [$inst getName]
    set clock [[$iterm getMTerm] getName]
    set clock_port [$block findBTerm $clock]
    set port_net [$clock_port getNet]
    set port_box [$clock_port getBBox]
    set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
    set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu - 3.0}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [expr {double($pin_x) / $dbu}]
    set pin_y [expr {double($pin_y) / $dbu}]
    if {$clock eq "clk"} {
        set pin_y [expr {$pin_y + 2.0}]
    } else {
        set pin_x [expr {double([[$inst getBBox] xMin]) / $dbu - $::env(RSC_CHANNEL) / 2}]
    }
    set across [expr {abs($pin_x - $port_x)}]
    set down [expr {abs($port_y - $pin_y)}]
    set count [expr {max(2, int(ceil(($across + $down) / $feed_spacing)) + 1)}]

    set net $port_net
    for {set index 0} {$index < $count} {incr index} {
        # along the path from the port to the pin, first across, then down
        set along [expr {($across + $down) * $index / ($count - 1)}]
        if {$along <= $across} {
            set x [expr {$port_x + ($pin_x > $port_x ? 1 : -1) * $along}]
            set y $port_y
        } else {
            set x $pin_x
            set y [expr {$port_y - ($along - $across)}]
        }
        set buffer [odb::dbInst_create $block $feed_master ${name}_${clock}_feed_$index]
        $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_${clock}_feed_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $iterm connect $net
    puts [format "port clocks: %s/%s fed from its port through %d buffers, %.0f um" \
        $name $clock $count [expr {$across + $down}]]
}
global_connect
detailed_placement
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

proc top_mean_latency {clock} {
    set latency [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    set sum 0.0
    dict for {pin corners} $latency {
        set sum [expr {$sum + [dict get $corners slow]}]
    }
    return [expr {1e12 * $sum / [dict size $latency]}]
}

# Where a partition's feed arrives after its target, the top's own tree
# is delayed at its root, ahead of every register, gate and SRAM.
foreach clock {clk ring_clk} {
    set port_net [[$block findBTerm $clock] getNet]
    set root_loads {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal] && ![string match *_feed_* [[$iterm getInst] getName]]} {
            lappend root_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    set root_delay 0
    for {set round 0} {$round < 30} {incr round} {
        set target [expr {[top_mean_latency $clock] - [dict get $::port_mean_latency $clock slow]}]
        set latest 0.0
        foreach port $ports {
            set latest [expr {max($latest, [::clock_arrival::pin_arrival $port/$clock $clock slow])}]
        }
        if {$latest - $target < 10.0} {
            break
        }
        insert_buffer -buffer_cell [lindex $::env(KIT_CLOCK_BUFFERS) 1] -load_pins [get_pins $root_loads] \
            -buffer_name ${clock}_root_delay_buffer -net_name ${clock}_root_delay_net
        foreach iterm [[[$block findITerm [lindex $root_loads 0]] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set root_loads [list [[$iterm getInst] getName]/A]
            }
        }
        estimate_parasitics -placement
        incr root_delay
    }
    puts [format "port clocks: %d buffers at the root of the top's %s tree, latest partition pin %.1f ps for %.1f" \
        $root_delay $clock $latest $target]
}

foreach clock {clk ring_clk} {
    set top_mean [top_mean_latency $clock]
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
