# Rows on a followpin rail that the grid feeds from too far away are taken
# out, with their tap cells.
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

set doomed {}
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
                foreach box [dict get $rows_at $y] {
                    if {min($x, [$box xMax]) - max($previous, [$box xMin]) > $max_gap} {
                        dict set doomed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
                    }
                }
                puts [format "rail feeds: %s rail at y %.3f fed %.1f um apart from x %.1f to %.1f" \
                    $net [expr {double($y) / $dbu}] [expr {double($x - $previous) / $dbu}] \
                    [expr {double($previous) / $dbu}] [expr {double($x) / $dbu}]]
            }
            set previous $x
        }
    }
}
# The rows go with their tap and end cells; nothing else stands on rows yet.
set removed_rows 0
set removed_taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![dict exists $doomed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        continue
    }
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {[[$inst getMaster] isBlock] || $y != [$box yMin] || $x < [$box xMin] || $x >= [$box xMax]} {
            continue
        }
        if {![regexp {^(TAP|PHY_EDGE)_} [$inst getName]]} {
            utl::error FLW 985 "rail feeds: [$inst getName] stands on row [$row getName]"
        }
        odb::dbInst_destroy $inst
        incr removed_taps
    }
    puts "rail feeds: row [$row getName] at y [expr {double([$box yMin]) / $dbu}] removed"
    odb::dbRow_destroy $row
    incr removed_rows
}
puts "rail feeds: $removed_rows rows and $removed_taps tap cells removed"
