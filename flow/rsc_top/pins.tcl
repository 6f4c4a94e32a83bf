# Pin sides from the data flow: each receive stream on the south edge right
# under its partition's own receive pins; host-write, completion and release
# pins above their pair on the north edge, clear of the completion FIFOs;
# clk at the middle of the north edge; ring, scan, resets and test controls
# on the west edge beside the strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_middle [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]

proc ports {block args} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [lindex [$inst getLocation] 0] $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Receive pins: each top port goes on the M5 track of the partition pin that
# its net reaches, so the receive buses run straight up into the partitions.
set aligned 0
foreach port [instances_of $block rsc_port] {
    foreach iterm [$port getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {![string match rx_* [$mterm getName]] || $net eq "NULL"} {
            continue
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1} {
            utl::error FLW 980 "[$port getName]/[$mterm getName] reaches [llength $bterms] top ports"
        }
        lassign [$iterm getAvgXY] found x y
        set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set width [expr {double([$shape getDX]) / $dbu}]
        set length [expr {double([$shape getDY]) / $dbu}]
        place_pin -pin_name [[lindex $bterms 0] getName] -layer [[$shape getTechLayer] getName] \
            -location [list [expr {double($x) / $dbu}] 0.0] -pin_size [list $width $length] -force_to_die_boundary
        incr aligned
    }
}
puts "pins: $aligned receive pins under their partitions"

# north edge: each pair over its two partitions; the FIFOs' spans stay
# free, since the FIFOs block M1 to M4 right under the edge
set ports_by_x [instances_of $block rsc_port]
foreach pair {0 1} {
    set west [[lindex $ports_by_x [expr {2 * $pair}]] getBBox]
    set east [[lindex $ports_by_x [expr {2 * $pair + 1}]] getBBox]
    set region [format "top:%.2f-%.2f" [expr {double([$west xMin]) / $dbu}] [expr {double([$east xMax]) / $dbu}]]
    set_io_pin_constraint -pin_names [ports $block hw${pair}_* cpl${pair}_* rel${pair}_*] -region $region
}
foreach fifo [instances_of $block fakeram_256x64] {
    set box [$fifo getBBox]
    append ::env(PLACE_PINS_ARGS) [format " -exclude top:%.2f-%.2f" \
        [expr {double([$box xMin]) / $dbu - 2.0}] [expr {double([$box xMax]) / $dbu + 2.0}]]
}

# core clock
set_io_pin_constraint -pin_names clk -region [format "top:%.2f-%.2f" [expr {$die_middle - 2.0}] [expr {$die_middle + 2.0}]]

# Ring, scan, resets and test controls stand beside the strip, above the
# partitions' tops, because a wire from lower down would have to cross a
# partition to get anywhere.
set strip_bottom 0
foreach port $ports_by_x {
    set strip_bottom [expr {max($strip_bottom, double([[$port getBBox] yMax]) / $dbu + 1.0)}]
}
# ring_clk stands 2 um clear of the others: its wire keeps the clock tree's
# double spacing, which a neighbour one track away broke on M6 (two markers
# left after detailed routing in run 015).
set ring_clk_top [expr {$die_top - 1.0}]
set others_top [expr {$ring_clk_top - 4.0}]
set_io_pin_constraint -pin_names ring_clk \
    -region [format "left:%.2f-%.2f" [expr {$ring_clk_top - 2.0}] $ring_clk_top]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact [ports $block ring_* scan_* rst_n test_mode] ring_clk] \
    -region [format "left:%.2f-%.2f" $strip_bottom $others_top]
