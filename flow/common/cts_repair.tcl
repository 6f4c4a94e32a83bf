# After the tree: SRAM clocks on the register tree, port budgets measured
# against the built tree, then setup and hold repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets of each detached root's tree that feed its clock gates, with the
# places of their loads
set leaves {}
foreach root [lsort -unique [dict values $::sram_clock_pins]] {
    set nets [list [$block findNet $root]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set gates {}
        foreach iterm [$net getITerms] {
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal]} {
                continue
            } elseif {[string match BUF* $master_name]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[string match ICG* $master_name]} {
                lappend gates [[$iterm getInst] getLocation]
            }
        }
        if {[llength $gates]} {
            dict lappend leaves $root [list $net $gates]
        }
    }
    if {![dict exists $leaves $root]} {
        utl::error FLW 960 "no clock gates below $root"
    }
}

# The SRAMs need 50 ps of hold at every corner, so each gets a buffer of
# its own on the clock gates' level of the tree, nearest its clock pins.
# It is clocked about one gate ahead of the registers around it.
set pins_of {}
foreach {iterm root} $::sram_clock_pins {
    dict lappend pins_of [[$iterm getInst] getName] $iterm
}
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set count 0
dict for {name iterms} $pins_of {
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach leaf [dict get $leaves [dict get $::sram_clock_pins [lindex $iterms 0]]] {
        lassign $leaf net gates
        foreach place $gates {
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {![llength $nearest] || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $net]
            }
        }
    }
    lassign $nearest distance leaf_net

    incr count
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block sram_clock_$count]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $iterms {
        $iterm connect $clock_net
    }
    puts [format "sram clocks: %s on %s through %s, %.1f um from its nearest gate" \
        $name [$leaf_net getName] [$buffer getName] [expr {double($distance) / $dbu}]]
}
global_connect
detailed_placement

# Chains were stitched by place before the tree existed; they now run one
# clock leaf at a time, which leaves hold buffers only where a chain steps
# from one leaf to the next.
source $::env(RSC_FLOW_DIR)/common/scan_restitch.tcl
estimate_parasitics -placement

# The SDC gives port delays from the registers' mean clock arrival once the
# tree is built, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(RSC_FLOW_SDC)
source $::env(RSC_FLOW_DIR)/common/report_corners.tcl

# Setup and hold repair at both corners. The cap on hold buffers stays at
# 40% of the instances, as before the chains followed the tree.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(RSC_FLOW_DIR)/common/report_corners.tcl
