# Bump map as signoff's power.sources, in TOML, from a database with the
# grid (RSC_DATABASE); signoff/rsc_top.toml gives the plan

read_db $::env(RSC_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

set row_pitch 30.0
set rows 6
set first_row [expr {($die_height - ($rows - 1) * $row_pitch) / 2}]

# M9 strap centres of a net, west to east
proc straps {block net_name dbu} {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend centres [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            }
        }
    }
    return [lsort -real -unique $centres]
}

# Bumps stand on every eighth M9 strap of their net, 43.2 um apart, and a
# 16 um pad covers that strap and its net's neighbours on both sides.
foreach net {VDD VSS} parity {0 1} {
    set points {}
    set bumps 0
    set centres [straps $block $net $dbu]
    for {set row $parity} {$row < $rows} {incr row 2} {
        set y [expr {$first_row + $row * $row_pitch}]
        for {set index [expr {4 * $parity}]} {$index < [llength $centres]} {incr index 8} {
            foreach strap [lrange $centres [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
                foreach offset {-6.0 0.0 6.0} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
                }
            }
            incr bumps
        }
    }
    puts "# $net: $bumps bumps"
    puts "sources.$net = \["
    foreach point $points {
        puts "  $point,"
    }
    puts "\]"
}
