# Clock gates with many registers are split into copies, one for each
# cluster of their registers, before the tree is built.
#
# A gate is a sink of the tree above it, and the tree below it has to cover
# all its registers. The merge's output gates each clock 705 registers over
# 140 by 30 um, so the tree builder clocked them about 346 ps ahead of the
# registers, and a port term into their enables missed setup by 67 ps (run
# 017, global route). Each copy gets the same clock, enable and test enable,
# and the registers nearest it.

set block [ord::get_db_block]
set max_sinks $::env(RSC_GATE_MAX_SINKS)

# Halves a list of {iterm x y} along its longer side until each part holds
# at most max_sinks.
proc split_sinks {sinks max_sinks} {
    if {[llength $sinks] <= $max_sinks} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks] \
        [split_sinks [lrange $sorted $half end] $max_sinks]]
}

proc centre {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set added 0
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] <= $max_sinks} {
        continue
    }

    set groups [split_sinks $sinks $max_sinks]
    set master [$gate getMaster]
    set name [$gate getName]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $master ${name}_split$index]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block [$net getName]_split$index]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr added
        }
        lassign [centre $group] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
    puts [format "split gates: %s, %d registers in %d gates" $name [llength $sinks] [llength $groups]]
}
puts "split gates: $added gates added"

global_connect
detailed_placement
