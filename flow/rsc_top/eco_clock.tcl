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
source $::env(RSC_FLOW_DIR)/common/eco_route.tcl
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

# Port registers clocked late at FF
#
# signoff holds every register on a port path within 5% of the period of
# their mean arrival. In run 028 one of them, u_pair0.u_cpl.taken, came
# 48.8 ps after the mean at FF, behind a chain of single-fanout buffers that
# register_balance.tcl had added above its leaf. As on the partition
# (flow/rsc_port/eco_clock.tcl), we take such buffers out above a register
# more than three quarters of the allowance late, nearest the register
# first, until it is within half the allowance. Our arrivals and mean come
# out a few ps below signoff's (u_cpl.taken 43.6 ps after a mean of 333.8
# ps over 2,168 registers, where signoff read 48.8 after 354.5 over 1,604),
# so the threshold keeps that much in hand. A buffer above more
# than 64 registers stays, so the main tree is left alone. The timing ECO
# that follows repairs hold.
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return $candidate
        }
    }
    return {}
}

proc sinks_below {inst} {
    set count 0
    set pending [list $inst]
    while {[llength $pending] > 0 && $count <= 64} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set master [[$load getInst] getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    incr count
                } else {
                    lappend pending [$load getInst]
                }
            }
        }
    }
    return $count
}

# registers that a top port reaches, or that reach one, through logic alone
# in the functional mode
proc port_registers {block} {
    set result {}
    set seen {}
    set pending {}
    foreach bterm [$block getBTerms] {
        # The functional mode holds the test controls, which reach every scan
        # flop, by case analysis.
        if {[$bterm getName] in {scan_en test_mode}} {
            continue
        }
        if {[$bterm getNet] ne "NULL" && [$bterm getSigType] eq "SIGNAL"} {
            lappend pending [list [$bterm getNet] [$bterm getIoType]]
        }
    }
    while {[llength $pending] > 0} {
        lassign [lindex $pending end] net direction
        set pending [lrange $pending 0 end-1]
        set key "[$net getName] $direction"
        if {[dict exists $seen $key]} {
            continue
        }
        dict set seen $key 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {$direction eq "INPUT"} {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {[$master isSequential]} {
                    dict set result [$inst getName] 1
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend pending [list [$other getNet] INPUT]
                    }
                }
            } else {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                if {[$master isSequential]} {
                    dict set result [$inst getName] 1
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                        lappend pending [list [$other getNet] OUTPUT]
                    }
                }
            }
        }
    }
    return [dict keys $result]
}

set port_registers {}
foreach name [port_registers $block] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} {
            dict set port_registers [$iterm getName] 1
        }
    }
}
set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
set port_arrivals {}
set sum 0.0
foreach name [dict keys $port_registers] {
    if {[catch {::clock_arrival::pin_arrival $name clk fast} arrival]} {
        continue
    }
    dict set port_arrivals $name $arrival
    set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / max(1, [dict size $port_arrivals])}]
set late {}
dict for {name arrival} $port_arrivals {
    if {$arrival - $mean > 0.75 * $limit} {
        dict set late $name $arrival
    }
}
puts [format "eco clock: %d port registers, mean arrival %.1f ps at FF, %d more than %.1f ps late" \
    [dict size $port_arrivals] $mean [dict size $late] [expr {0.75 * $limit}]]

set removed 0
set removed_nets {}
dict for {name unused} $late {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        continue
    }
    set arrival [::clock_arrival::pin_arrival $name clk fast]
    set before $arrival
    set count 0
    while {$arrival - $mean > $limit / 2 && $count < 4} {
        set chosen {}
        set pin $iterm
        for {set depth 0} {$depth < 40} {incr depth} {
            set output [driver_of $pin]
            if {$output eq ""} {
                break
            }
            set inst [$output getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                break
            }
            if {[llength [[$output getNet] getITerms]] == 2 && [sinks_below $inst] <= 64} {
                set chosen $inst
                break
            }
            set pin [$inst findITerm A]
        }
        if {$chosen eq ""} {
            puts "eco clock: no buffer to take out above $name"
            break
        }
        set step [expr {[::clock_arrival::pin_arrival [$chosen getName]/Y clk fast] - \
            [::clock_arrival::pin_arrival [$chosen getName]/A clk fast]}]
        if {$arrival - $step < $mean - $limit / 4} {
            break
        }
        set upstream [[$chosen findITerm A] getNet]
        set downstream [[$chosen findITerm Y] getNet]
        foreach load [$downstream getITerms] {
            if {$load ne [$chosen findITerm Y]} {
                $load disconnect
                $load connect $upstream
            }
        }
        puts [format "eco clock: %s out (%s, %.1f ps at FF) above %s" [$chosen getName] [[$chosen getMaster] getName] $step $name]
        odb::dbInst_destroy $chosen
        odb::dbNet_destroy $downstream
        dict set removed_nets [$upstream getName] $upstream
        incr removed
        incr count

        # The upstream net keeps its old parasitics until the route, so the
        # buffer's own delay is taken where the timer does not follow.
        set next [::clock_arrival::pin_arrival $name clk fast]
        if {$arrival - $next < $step / 2} {
            set next [expr {$arrival - $step}]
        }
        set arrival $next
    }
    puts [format "eco clock: %s %.1f ps, now about %.1f ps for a mean of %.1f at FF" $name $before $arrival $mean]
}
incr added $removed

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
set nets [dict merge $nets $removed_nets]
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco clock: $added buffers added or taken out, [dict size $nets] nets to route again"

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
    eco_detailed_route $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log $::env(REPORTS_DIR)/5_4_eco_clock_drc.rpt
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
dict for {name unused} $late {
    puts [format "eco clock: after %s %.1f ps at FF" $name [::clock_arrival::pin_arrival $name clk fast]]
}
