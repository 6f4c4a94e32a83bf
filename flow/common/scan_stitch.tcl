# Scan chains stitched by placement: four clk chains and one ring_clk chain.
# A synchroniser's two stages stay adjacent, first stage first, so no chain
# ends on a first stage and no first stage feeds anything but its second.

set block [ord::get_db_block]
# chains by clock, as scan_in/scan_out port indices; the level's config.mk
# gives them (the partition's default: four clk chains, one ring_clk chain)
set chains_per_clock {clk {0 1 2 3} ring_clk {4}}
if {[info exists ::env(RSC_SCAN_CHAINS)]} {
    set chains_per_clock $::env(RSC_SCAN_CHAINS)
}

source $::env(RSC_FLOW_DIR)/common/scan_trace.tcl

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# synchroniser pairs
set seconds {}
foreach inst [$block getInsts] {
    if {[string match *sync_q1* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set second [second_stage $inst]
        if {$second eq "NULL"} {
            utl::error FLW 940 "synchroniser [$inst getName] has no single second stage"
        }
        dict set seconds [$inst getName] $second
    }
}
set second_names [lmap second [dict values $seconds] {$second getName}]

# scan flops by clock; a synchroniser pair is one unit
set units {}
set flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    incr flops
    set name [$inst getName]
    if {$name in $second_names} {
        continue
    }
    set members [list $inst]
    if {[dict exists $seconds $name]} {
        lappend members [dict get $seconds $name]
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains_per_clock $root]} {
        utl::error FLW 941 "[$inst getName] is clocked from '$root', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend units $root [list $x $y $members]
}

# Each clock's units are cut into horizontal bands of equal size, one a
# chain. A chain runs east along the lower half of its band and back west
# along the upper half, so it starts and ends near the west edge.
set stitched 0
dict for {clock chains} $chains_per_clock {
    if {![dict exists $units $clock]} {
        utl::error FLW 942 "no scan flops on $clock"
    }
    set by_height [lsort -integer -index 1 [dict get $units $clock]]
    set count [llength $by_height]
    set bands [llength $chains]
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $count / $bands}]
        set last [expr {($band + 1) * $count / $bands - 1}]
        set members [lrange $by_height $first $last]
        set half [expr {[llength $members] / 2}]
        set order [concat \
            [lsort -integer -index 0 [lrange $members 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 0 [lrange $members $half end]]]

        set chain [lindex $chains $band]
        set previous [port_net $block "scan_in\[$chain\]"]
        set length 0
        foreach unit $order {
            foreach inst [lindex $unit 2] {
                set input [$inst findITerm SI]
                if {[$input getNet] ne "NULL"} {
                    $input disconnect
                }
                $input connect $previous
                set previous [output_net $block $inst]
                incr length
            }
        }

        # scan_out was tied low in the RTL
        set out [$block findBTerm "scan_out\[$chain\]"]
        set old [$out getNet]
        $out disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $old
        }
        $out connect $previous
        puts "scan: chain $chain on $clock, $length flops"
        incr stitched $length
    }
}
if {$stitched != $flops} {
    utl::error FLW 943 "stitched $stitched of $flops scan flops"
}
