# Rows on a followpin rail that the grid feeds from too far away are kept
# empty.
#
# The M5 straps stop about 1.6 um above the partitions, so the VSS rail of
# the first row above them is fed only in the channels, 160 um apart. That
# row carried the top's worst static drop (18.3 mV, run 018).

source $::env(RSC_FLOW_DIR)/common/check_supplies.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_gap [expr {20 * $dbu}]

# rows by the height of their lower and upper edge
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] $box
    dict lappend rows_at [$box yMax] $box
}

set blocked 0
foreach net {VDD VSS} {
    set rails {}
    set feeds {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[string match VIA23* [$via getName]]} {
                    dict lappend feeds $y [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            } elseif {[[$box getTechLayer] getName] eq "M2"} {
                lappend rails [list $y [$box xMin] [$box xMax]]
            }
        }
    }

    foreach rail $rails {
        lassign $rail y x_min x_max
        set points {}
        if {[dict exists $feeds $y]} {
            foreach x [dict get $feeds $y] {
                if {$x >= $x_min && $x <= $x_max} {
                    lappend points $x
                }
            }
        }
        set previous $x_min
        foreach x [concat [lsort -integer $points] $x_max] {
            if {$x - $previous > $max_gap && [dict exists $rows_at $y]} {
                foreach row [dict get $rows_at $y] {
                    set left [expr {max($previous, [$row xMin])}]
                    set right [expr {min($x, [$row xMax])}]
                    if {$left < $right} {
                        odb::dbBlockage_create $block $left [$row yMin] $right [$row yMax]
                        incr blocked
                    }
                }
                puts [format "rail feeds: %s rail at y %.3f fed %.1f um apart, rows beside it kept empty from x %.1f to %.1f" \
                    $net [expr {double($y) / $dbu}] [expr {double($x - $previous) / $dbu}] \
                    [expr {double($previous) / $dbu}] [expr {double($x) / $dbu}]]
            }
            set previous $x
        }
    }
}
puts "rail feeds: $blocked placement blockages"
