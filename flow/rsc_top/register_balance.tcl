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

    # group -> {load pin, arrivals in ps, register clock pins}
    proc groups {clock} {
        set loads {}
        set arrivals {}
        set registers {}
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
            dict lappend registers $key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        set result {}
        dict for {key load} $loads {
            dict set result $key [list $load [dict get $arrivals $key] [dict get $registers $key]]
        }
        return $result
    }

    # instances on the clock path above a pin, nearest first
    proc upstream {iterm} {
        set found {}
        set net [$iterm getNet]
        for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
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
            lappend found [$inst getName]
            set input ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                    set input $candidate
                }
            }
            if {$input eq ""} {
                break
            }
            set net [$input getNet]
        }
        return $found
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

        # A gate or leaf buffer can stand above other groups: a few registers
        # on a leaf net that also clocks gates (run 019 trial: one register
        # on a gate leaf took 6 buffers, and every gate below it was then
        # delayed twice). Such a group gets its buffers in front of its own
        # registers only. The others get them in front of their gate or leaf
        # buffer, upper groups first, and a lower group counts what was
        # added above it.
        set order {}
        set above_others {}
        dict for {key group} $groups {
            set load_iterm [sta::sta_to_db_pin [sta::find_pin [lindex $group 0]]]
            if {$load_iterm eq "NULL"} {
                puts "register balance: [lindex $group 0] not found"
                continue
            }
            set above [upstream $load_iterm]
            lappend order [list [llength $above] $key $load_iterm $above]
            foreach name $above {
                dict set above_others $name 1
            }
        }
        set counts {}
        set added 0
        set split 0
        foreach entry [lsort -integer -index 0 $order] {
            lassign $entry depth key load_iterm above
            lassign [dict get $groups $key] load arrivals registers
            set inherited 0
            foreach name $above {
                if {[dict exists $counts $name]} {
                    incr inherited [dict get $counts $name]
                }
            }
            set early [expr {$target - [mean $arrivals] - $inherited * $step}]
            set count [expr {int(round($early / $step))}]
            if {$count < 1} {
                continue
            }
            if {[dict exists $above_others $key]} {
                set load_pins [lmap name $registers {sta::find_pin $name}]
                set box [[sta::sta_to_db_pin [lindex $load_pins 0]] getBBox]
                incr split
            } else {
                dict set counts $key $count
                set load_pins [list [sta::find_pin $load]]
                set box [$load_iterm getBBox]
            }
            set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins -location $location \
                    -buffer_name register_balance_buffer -net_name register_balance_net
            }
            incr added $count
        }
        if {$split} {
            puts "register balance: $split groups above others delayed at their own registers"
        }
        dict for {key group} $groups {
            set arrivals [lindex $group 1]
            if {[mean $arrivals] > $target + 2 * $window} {
                puts [format "register balance: %s, %d registers at %.1f ps, late" $key [llength $arrivals] [mean $arrivals]]
            }
        }
        puts "register balance: $added buffers"
        return $added
    }
}
