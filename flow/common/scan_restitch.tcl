# Scan chains re-ordered along the built clock tree. Each chain keeps the
# flops that placement gave it (scan_stitch.tcl) and its ports, but runs
# through them one clock leaf at a time: flops on one leaf net see nearly
# the same clock arrival, so the shift path between them holds without a
# buffer, and only the step from one leaf to the next may need one.
# A synchroniser's two stages stay adjacent, first stage first.
# Run after the tree is built and before timing repair.

source $::env(RSC_FLOW_DIR)/common/scan_trace.tcl

set block [ord::get_db_block]

# The chain from a scan_in port: its flops in order, and the buffers that
# placement repair put on its links.
proc walk_chain {block chain} {
    set net [port_net $block "scan_in\[$chain\]"]
    set flops {}
    set buffers {}
    set out_name "scan_out\[$chain\]"
    while 1 {
        set next ""
        set pending [list $net]
        set ended 0
        while {[llength $pending]} {
            set here [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach bterm [$here getBTerms] {
                if {[$bterm getName] eq $out_name} {
                    set ended 1
                }
            }
            foreach iterm [$here getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                if {[is_buffer $master_name]} {
                    lappend buffers $inst
                    lappend pending [[$inst findITerm Y] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master_name]} {
                    if {$next ne ""} {
                        utl::error FLW 970 "chain $chain forks at [$here getName]"
                    }
                    set next $inst
                }
            }
        }
        if {$ended} {
            if {$next ne ""} {
                utl::error FLW 971 "chain $chain goes on past scan_out"
            }
            break
        }
        if {$next eq ""} {
            utl::error FLW 972 "chain $chain breaks after [llength $flops] flops"
        }
        lappend flops $next
        if {[llength $flops] > 100000} {
            utl::error FLW 973 "chain $chain loops"
        }
        set net [[$next findITerm QN] getNet]
    }
    return [list $flops $buffers]
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nearest-neighbour walk through units from a point; returns the units in order
proc walk_units {units x y} {
    set order {}
    while {[llength $units]} {
        set best 0
        set best_distance -1
        set index 0
        foreach unit $units {
            lassign [lindex $unit 0] ux uy
            set distance [expr {abs($ux - $x) + abs($uy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend order $unit
        lassign [lindex $unit 0] x y
    }
    return $order
}

# the chains that this level stitched (scan_stitch.tcl)
set chains {}
dict for {clock indices} [expr {[info exists ::env(RSC_SCAN_CHAINS)] ? $::env(RSC_SCAN_CHAINS) : {clk {0 1 2 3} ring_clk {4}}}] {
    lappend chains {*}$indices
}
set chains [lsort -integer $chains]

# the buffer master that drives the other output ports
set port_buffer_master ""
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set driver [net_driver [$bterm getNet]]
    if {$driver ne "" && [is_buffer [[[$driver getInst] getMaster] getName]]} {
        set port_buffer_master [[$driver getInst] getMaster]
        break
    }
}
if {$port_buffer_master eq ""} {
    utl::error FLW 977 "no output port is driven by a buffer"
}
set port_buffers 0

set total_links 0
set total_leaf_steps 0
set removed 0
foreach chain $chains {
    lassign [walk_chain $block $chain] flops buffers
    set count [llength $flops]

    # units: a synchroniser's first stage and its second travel together
    set units {}
    for {set i 0} {$i < $count} {incr i} {
        set inst [lindex $flops $i]
        set members [list $inst]
        if {[string match *sync_q1* [$inst getName]]} {
            set second [second_stage $inst]
            if {$second eq "NULL" || [lindex $flops [expr {$i + 1}]] ne $second} {
                utl::error FLW 975 "synchroniser [$inst getName] is not followed by its second stage in chain $chain"
            }
            lappend members $second
            incr i
        }
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend units $leaf [list [centre $inst] $members]
    }

    # leaves in a loop: east along the lower half of the chain's band, then
    # back west along the upper half, by the leaves' centres
    set leaves {}
    dict for {leaf members} $units {
        set sx 0
        set sy 0
        foreach unit $members {
            lassign [lindex $unit 0] ux uy
            set sx [expr {$sx + $ux}]
            set sy [expr {$sy + $uy}]
        }
        set n [llength $members]
        lappend leaves [list $leaf [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    set by_height [lsort -integer -index 2 $leaves]
    set half [expr {[llength $by_height] / 2}]
    set leaf_order [concat \
        [lsort -integer -index 1 [lrange $by_height 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $by_height $half end]]]

    # start from the scan_in pin
    set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set order {}
    foreach leaf $leaf_order {
        set walked [walk_units [dict get $units [lindex $leaf 0]] $x $y]
        lassign [lindex $walked end 0] x y
        foreach unit $walked {
            lappend order {*}[lindex $unit 1]
        }
    }
    if {[llength $order] != $count} {
        utl::error FLW 976 "chain $chain: ordered [llength $order] of $count flops"
    }

    # restitch
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [output_net $block $inst]
    }
    # scan_out gets a port buffer of its own, as every other output has:
    # the restitch leaves the one from placement driving nothing
    set out [$block findBTerm "scan_out\[$chain\]"]
    $out disconnect
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    set pin [$out getBBox]
    set core [$block getCoreArea]
    set bx [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set by [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set port_side [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_side
    $out connect $port_side
    incr port_buffers

    # buffers that now drive nothing
    foreach buffer [lreverse $buffers] {
        set output [[$buffer findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            set input [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
        }
    }

    set steps 0
    set last ""
    foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne $last} {
            incr steps
        }
        set last $leaf
    }
    puts "scan restitch: chain $chain, $count flops on [dict size $units] leaves, $steps leaf steps"
    incr total_links $count
    incr total_leaf_steps $steps
}

# nets made for unconnected outputs that now drive nothing
foreach net [$block getNets] {
    if {[string match *_scan [$net getName]] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        [lindex [$net getITerms] 0] disconnect
        odb::dbNet_destroy $net
    }
}
puts "scan restitch: $total_links flops, $total_leaf_steps leaf steps, $removed buffers removed, $port_buffers scan_out buffers ([$port_buffer_master getName])"
