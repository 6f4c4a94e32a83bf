# Standard-cell power with every port idle, against the sustained workload,
# at the typical corner, of rsc_port alone or of rsc_top with its partitions
#
# The activity comes from an RTL run of the top-level testbench. Flops keep
# their RTL names, so each flop output, the hand-placed clock gates and the
# input ports are annotated from the dump, and OpenSTA carries the rest
# through the logic and the synthesised clock gates (enable duty times clock
# toggles), so a closed gate stops its subtree. The figure is therefore an
# estimate that rests on the flops, and it counts no glitches. Logic fed
# straight from SRAM read data counts as quiet, because OpenSTA carries no
# activity out of a macro. That lowers the load figure, so the ratio errs
# high.
#
# The load window lies inside the workload's measured stretch (one beat a
# cycle and one eligible packet every 11 cycles on every port). The sleep
# run gives two idle windows, each at the end of 3,000 quiet cycles: one
# after the reset and bring-up, one after the traffic has stopped and the
# sweeper has closed the last batches. The worse one counts. SRAM power is
# left out, because the requirement names standard cells.

set out $::env(RSC_OUT)
file mkdir $out

set design $::env(RSC_DESIGN)
proc fail {message} {
    puts "FAIL  $::design idle power: $message"
    exit 1
}

set idle_windows {}
foreach pair $::env(RSC_IDLE_ACTIVITY) {
    lassign [split $pair =] name table
    dict set idle_windows $name $table
}
foreach file [list {*}$::env(RSC_NETLISTS) $::env(RSC_PARASITICS) $::env(RSC_LOAD_ACTIVITY) {*}[dict values $idle_windows] {*}$::env(RSC_LIBERTY)] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

foreach library $::env(RSC_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(RSC_NETLISTS) {
    read_verilog $netlist
}
link_design $design
read_spef $::env(RSC_PARASITICS)
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

# annotation from a table of the dump
proc annotate {table} {
    set file [open $table]
    set found 0
    set missing {}
    while {[gets $file line] >= 0} {
        lassign $line kind name density duty
        if {$kind eq "pin"} {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                lappend missing $name
                continue
            }
            sta::set_power_pin_activity $pin $density $duty
            incr found [regexp {/QN?$} $name]
        } elseif {$kind eq "port"} {
            set port [get_ports -quiet $name]
            if {$port eq ""} {
                lappend missing $name
                continue
            }
            if {![sta::is_clock_src [sta::get_port_pin $port]]} {
                sta::set_power_input_port_activity $port $density $duty
            }
        } else {
            fail "line of $table not understood: $line"
        }
    }
    close $file
    if {[llength $missing]} {
        fail "[llength $missing] names of $table not in the netlist, such as [lindex $missing 0]"
    }
    return $found
}

# Standard-cell power is the total without the macro and pad groups; the
# groups come as internal, switching, leakage and total each.
proc cell_power {window table} {
    set flops [annotate $table]
    set annotation [sta::redirect_string_begin; report_activity_annotation; sta::redirect_string_end]
    if {![regexp {input\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
        puts $annotation
        fail "activity annotation of the $window window not understood"
    }
    set registers [llength [all_registers -edge_triggered -cells]]
    set share [expr {100.0 * $flops / $registers}]
    report_power -digits 4 > $::out/[string map {" " _} $window].txt
    set groups [sta::design_power [sta::cmd_scene]]
    if {[llength $groups] != 24} {
        fail "design_power gave [llength $groups] figures, expected 24"
    }
    set total [lindex $groups 3]
    set macro [lindex $groups 19]
    set pad [lindex $groups 23]
    set cells [expr {($total - $macro - $pad) * 1e3}]
    puts [format "      $::design %s: %.3f mW in cells, %.3f mW in SRAMs, %d of %d flops and %.1f%% of pins annotated" \
              $window $cells [expr {$macro * 1e3}] $flops $registers [expr {100.0 * $annotated / ($annotated + $unannotated)}]]
    return [list $cells $share]
}

lassign [cell_power load $::env(RSC_LOAD_ACTIVITY)] load load_share
set idle 0.0
set idle_share 100.0
dict for {name table} $idle_windows {
    lassign [cell_power "idle $name" $table] power share
    set idle [expr {max($idle, $power)}]
    set idle_share [expr {min($idle_share, $share)}]
}
if {![dict size $idle_windows]} {
    fail "no idle window"
}

# A limit can be tightened from the environment, never loosened.
set limit 15.0
if {[info exists ::env(RSC_LIMIT_IDLE_PCT)]} {
    set limit [expr {min($limit, $::env(RSC_LIMIT_IDLE_PCT))}]
}
if {$load <= 0.0} {
    fail "no power under load"
}
set ratio [expr {100.0 * $idle / $load}]
set estimate [format ", an estimate from %.0f%% of flops annotated" [expr {min($load_share, $idle_share)}]]
set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
puts [format "%s  $design idle standard-cell power %.1f%% of sustained load (%.3f of %.3f mW, at most %s%%%s)" \
          $verdict $ratio $idle $load $limit $estimate]
if {$verdict eq "FAIL"} {
    exit 1
}
