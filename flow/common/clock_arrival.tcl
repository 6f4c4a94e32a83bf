# Clock arrival at register clock pins, by clock and corner. With both
# corners loaded, the late arrival is the slow corner's and the early one
# the fast corner's.

namespace eval clock_arrival {
    proc at_vertex {vertex rf} {
        set result {}
        set pin [$vertex pin]
        set clocks [get_property $pin clocks]
        foreach {corner min_max} {slow max fast min} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
            if {$path eq "NULL" || [llength $clocks] != 1} {
                continue
            }
            dict set result [get_name [lindex $clocks 0]] $corner [$path arrival]
        }
        return $result
    }

    # late rising arrival of one clock at a pin and corner, in ps
    proc pin_arrival {name clock corner} {
        sta::worst_slack_cmd max
        set vertex [lindex [[sta::find_pin $name] vertices] 0]
        return [expr {1e12 * [dict get [at_vertex $vertex rise] $clock $corner]}]
    }

    # instances that are blocks or SRAMs, not standard cells
    proc macros {} {
        set names {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend names [$inst getName]
            }
        }
        return $names
    }

    # clock -> pin -> corner -> arrival, over every register clock pin
    # outside the excluded instances
    proc latencies {{exclude {}}} {
        set result {}
        foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
            set name [get_full_name $pin]
            if {[lsearch -exact $exclude [get_name [get_cells -of_objects $pin]]] >= 0} {
                continue
            }
            set vertex [lindex [[sta::find_pin $name] vertices] 0]
            dict for {clock corners} [at_vertex $vertex rise] {
                dict set result $clock $name $corners
            }
        }
        return $result
    }
}
