# Long clock wires get repeaters.
#
# Buffers added after the tree (detours, partition delays) and a few sinks
# that the tree's clustering left far from their leaf buffer drove wires of
# 100 to 250 um. Routed, a ring_clk detour buffer saw 353 ps of slew against
# 320, and a synchroniser 98 um from its leaf buffer 118 ps of clock slew at
# TT against 60 (run 017). A register or gate beyond max_length first moves
# to the nearest leaf net of the same tree, if one is driven from within
# max_length: repeated, such registers came 119 ps after the mean (run 018).
# What is left, other than the tree's own buffers, gets repeaters spaced
# along the way.

# net driven by a tree buffer -> {root net, driver x, driver y}
proc clock_leaf_nets {block dbu} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
            continue
        }
        set root $net
        set inst ""
        for {set depth 0} {$depth < 40} {incr depth} {
            set driver ""
            foreach iterm [$root getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "" || ![regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]]} {
                break
            }
            if {$inst eq ""} {
                set inst [$driver getInst]
            }
            set root [[[$driver getInst] findITerm A] getNet]
            if {$root eq "NULL"} {
                break
            }
        }
        if {$inst eq "" || $root eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        dict set leaves [$net getName] [list [$root getName] \
            [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
    return $leaves
}

# Moves a register or gate clock pin to the nearest leaf net of its own
# tree whose driver is within max_length; returns 1 if it moved.
proc move_to_near_leaf {block leaves iterm x y max_length} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^(clkbuf|delaybuf|clkload|clock_)|_(clock|delay)_buffer} [$inst getName]]} {
        return 0
    }
    set own [$iterm getNet]
    if {![dict exists $leaves [$own getName]]} {
        return 0
    }
    set root [lindex [dict get $leaves [$own getName]] 0]
    set best ""
    set best_distance $max_length
    dict for {name leaf} $leaves {
        lassign $leaf leaf_root leaf_x leaf_y
        if {$leaf_root ne $root || $name eq [$own getName]} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        return 0
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    puts [format "clock wires: %s/%s to %s, %.0f um from its driver" \
        [$inst getName] [[$iterm getMTerm] getName] $best $best_distance]
    return 1
}

proc move_far_sinks {block dbu max_length} {
    set leaves [clock_leaf_nets $block $dbu]
    set moved 0
    foreach net [dict keys $leaves] {
        set net [$block findNet $net]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set box [[$driver getInst] getBBox]
        set x0 [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y0 [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set box [$iterm getBBox]
            set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            if {abs($x - $x0) + abs($y - $y0) > $max_length
                && [move_to_near_leaf $block $leaves $iterm $x $y $max_length]} {
                incr moved
            }
        }
    }
    return $moved
}

proc repeat_clock_wires {max_length spacing} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer_cell [lindex $::env(KIT_CLOCK_BUFFERS) 1]
    set added 0
    set moved [move_far_sinks $block $dbu $max_length]
    estimate_parasitics -placement

    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        set box [[$driver getInst] getBBox]
        set x0 [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y0 [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]

        set far {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $loads {
            # the tree's own levels are spaced by the tree builder
            if {[regexp {^(clkbuf|delaybuf|clkload)_|_feed_} [[$iterm getInst] getName]]} {
                continue
            }
            set box [$iterm getBBox]
            set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            if {abs($x - $x0) + abs($y - $y0) > $max_length} {
                lappend far $iterm
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        if {![llength $far]} {
            continue
        }
        set x1 [expr {$sum_x / [llength $far]}]
        set y1 [expr {$sum_y / [llength $far]}]
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance < $max_length} {
            continue
        }
        set count [expr {int(ceil($distance / $spacing))}]

        # from the loads back towards the driver
        set load_pins [lmap iterm $far {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        for {set index 1} {$index <= $count} {incr index} {
            set fraction [expr {1.0 - double($index) / ($count + 1)}]
            set location [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
            insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins -location $location \
                -buffer_name clock_repeater -net_name clock_repeater_net
            set new [[[lindex $far 0] getNet] getITerms]
            foreach iterm $new {
                if {[$iterm isOutputSignal]} {
                    set repeater [$iterm getInst]
                }
            }
            set far [list [$repeater findITerm A]]
            set load_pins [list [sta::find_pin [$repeater getName]/A]]
            incr added
        }
        puts [format "clock wires: %s, %d repeaters for %.0f um" [$net getName] $count $distance]
    }
    puts "clock wires: $moved pins moved to nearer leaf nets, $added repeaters"
    return $added
}
