# Register groups clocked early are delayed towards the latest group.
#
# The tree builder balances the clock gates' inputs, not the registers below
# them, so the registers behind the top's gates spread over 140 ps (run 017:
# hw0_tdata 75 ps ahead of the registers' mean, hw1_tdata 52 ps after it),
# and the port registers missed their skew limit. Each group (the registers
# of one gate, or of one leaf buffer for ungated ones) whose mean arrival at
# the slow corner is early gets buffers in front of its gate or leaf buffer.

namespace eval register_balance {
    # the gate or leaf buffer above a register, and the pin to delay
    proc group_of {iterm} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set leaf ""
        for {set depth 0} {$depth < 40} {incr depth} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver eq ""} {
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                return [list [$inst getName] [$inst getName]/CLK]
            }
            if {![string match BUF* $master] && ![string match INV* $master]} {
                break
            }
            if {$leaf eq ""} {
                set leaf [$inst getName]
            }
            set net [[$inst findITerm A] getNet]
            if {$net eq "NULL"} {
                break
            }
        }
        if {$leaf eq ""} {
            return {}
        }
        return [list $leaf $leaf/A]
    }

    # group -> {load pin, arrivals in ps}
    proc groups {clock} {
        set loads {}
        set arrivals {}
        set latency [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
        dict for {pin corners} $latency {
            # In the flow's own sessions the names come back as pin objects.
            if {[string match {_*_p_Pin} $pin]} {
                set iterm [sta::sta_to_db_pin $pin]
            } else {
                set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
            }
            if {$iterm eq "NULL"} {
                puts "register balance: $pin not found"
                continue
            }
            set group [group_of $iterm]
            if {![llength $group]} {
                continue
            }
            lassign $group key load
            dict set loads $key $load
            dict lappend arrivals $key [expr {1e12 * [dict get $corners slow]}]
        }
        set result {}
        dict for {key load} $loads {
            dict set result $key [list $load [dict get $arrivals $key]]
        }
        return $result
    }

    proc mean {values} {
        return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }

    # Target: the latest group of at least min_size registers, less the
    # window. Returns the number of buffers added.
    proc balance {clock window step min_size} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set buffer_cell [lindex $::env(KIT_CLOCK_BUFFERS) 0]
        set groups [groups $clock]

        set latest 0.0
        set all {}
        dict for {key group} $groups {
            set arrivals [lindex $group 1]
            lappend all {*}$arrivals
            if {[llength $arrivals] >= $min_size} {
                set latest [expr {max($latest, [mean $arrivals])}]
            }
        }
        set target [expr {$latest - $window}]
        puts [format "register balance: %d groups, registers' mean %.1f ps, latest group %.1f ps, target %.1f ps" \
            [dict size $groups] [mean $all] $latest $target]

        set added 0
        dict for {key group} $groups {
            lassign $group load arrivals
            set early [expr {$target - [mean $arrivals]}]
            set count [expr {int(round($early / $step))}]
            if {$count < 1} {
                continue
            }
            set load_iterm [sta::sta_to_db_pin [sta::find_pin $load]]
            if {$load_iterm eq "NULL"} {
                puts "register balance: $load not found"
                continue
            }
            set box [$load_iterm getBBox]
            set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $buffer_cell -load_pins [sta::find_pin $load] -location $location \
                    -buffer_name register_balance_buffer -net_name register_balance_net
            }
            incr added $count
        }
        puts "register balance: $added buffers"
        return $added
    }
}
