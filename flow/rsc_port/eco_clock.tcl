# Registers clocked late, brought back towards the mean arrival.
#
# The tree builder balances the ungated registers (the reset synchroniser,
# rx_tready_q, wake_q and the ring side) against the gated tree with a
# chain of single-fanout delay buffers. In run 027 it overshot: reset_stage
# arrived 48.3 ps after the registers' mean at SS, where signoff allows
# 5% of the period (47.15 ps) for registers on port paths. We take out
# single-fanout buffers above such a register, nearest the register first,
# until its predicted arrival is within a quarter of the period's 5% of the
# mean. A buffer that clocks many registers is never taken out, so the
# gated tree is left alone. The timing ECO that follows repairs hold.

source $::env(RSC_FLOW_DIR)/common/open_design.tcl
source $::env(RSC_FLOW_DIR)/common/clock_arrival.tcl
source $::env(RSC_FLOW_DIR)/common/eco_route.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RSC_ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(RSC_FLOW_SDC)
set_propagated_clock [all_clocks]
puts "eco clock: before"
source $::env(RSC_FLOW_DIR)/common/report_corners.tcl

set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]
set limit [expr {0.05 * $period}]
set target [expr {$limit / 4}]
set mean [mean_clock_arrival clk slow]

# the driving instance of a pin's net, or {}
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

# register clock pins below an instance's output, through buffers and gates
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
                if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                    incr count
                } else {
                    lappend pending [$load getInst]
                }
            }
        }
    }
    return $count
}

# Registers clocked more than three quarters of the allowance after the
# mean. The
# single-fanout buffers that can be taken out sit above small branches only
# (the ungated registers), so this reaches no register of the gated tree.
set late {}
set latency [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
dict for {pin corners} $latency {
    set arrival [expr {1e12 * [dict get $corners slow]}]
    if {$arrival - $mean > 0.75 * $limit} {
        dict set late [get_full_name $pin] $arrival
    }
}
puts [format "eco clock: %d registers, mean arrival %.1f ps at SS, %d more than %.1f ps late" \
    [dict size $latency] $mean [dict size $late] [expr {0.75 * $limit}]]

remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

set removed 0
set nets {}
dict for {name unused} $late {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        continue
    }
    # Registers of one branch share its buffers, so each register is timed
    # again after the ones before it.
    set arrival [::clock_arrival::pin_arrival $name clk slow]
    set before $arrival
    set count 0
    while {$arrival - $mean > $target && $count < 4} {
        # nearest single-fanout buffer above the register
        set chosen {}
        set pin $iterm
        for {set depth 0} {$depth < 40} {incr depth} {
            set output [driver_of $pin]
            if {$output eq ""} {
                break
            }
            set inst [$output getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] || ![string match BUF* $master]} {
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
        set step [expr {[::clock_arrival::pin_arrival [$chosen getName]/Y clk slow] - \
            [::clock_arrival::pin_arrival [$chosen getName]/A clk slow]}]
        if {$arrival - $step < $mean - $target} {
            break
        }
        set input [$chosen findITerm A]
        set output [$chosen findITerm Y]
        set upstream [$input getNet]
        set downstream [$output getNet]
        foreach load [$downstream getITerms] {
            if {$load ne $output} {
                $load disconnect
                $load connect $upstream
            }
        }
        puts [format "eco clock: %s out (%s, %.1f ps) above %s" [$chosen getName] [[$chosen getMaster] getName] $step $name]
        odb::dbInst_destroy $chosen
        odb::dbNet_destroy $downstream
        dict set nets [$upstream getName] $upstream
        incr removed
        incr count

        # The upstream net keeps its old parasitics until the route, so the
        # buffer's own delay is taken where the timer does not follow.
        set next [::clock_arrival::pin_arrival $name clk slow]
        if {$arrival - $next < $step / 2} {
            set next [expr {$arrival - $step}]
        }
        set arrival $next
    }
    puts [format "eco clock: %s %.1f ps, now about %.1f ps for a mean of %.1f" $name $before $arrival $mean]
}

dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco clock: $removed buffers taken out, [dict size $nets] nets to route again"

global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Read back from the database, the tree's non-default rule makes the router
# mark every pin access of those nets against the rails (1,062 markers that
# did not fall in run 027), so it is taken off, as in the timing ECO.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "eco clock: non-default rule taken off $ndr_nets clock nets"
if {$removed > 0} {
    eco_detailed_route $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log $::env(REPORTS_DIR)/5_4_eco_clock_drc.rpt
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_4_eco_clock.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_clock.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_clock.spef
}
puts "eco clock: after"
source $::env(RSC_FLOW_DIR)/common/report_corners.tcl
set mean [mean_clock_arrival clk slow]
dict for {name arrival} $late {
    puts [format "eco clock: after %s %.1f ps, mean %.1f" $name [::clock_arrival::pin_arrival $name clk slow] $mean]
}
