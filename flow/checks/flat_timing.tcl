# Flat timing of rsc_top with its four partitions, one corner and mode a session

set corner $::env(RSC_CORNER)
set mode $::env(RSC_MODE)
set top_results $::env(RSC_TOP_RESULTS)
set port_results $::env(RSC_PORT_RESULTS)
set parasitics $::env(RSC_FLAT_SPEF)
set port_parasitics [file rootname $parasitics]_ports.spef
set libraries $::env(RSC_LIBERTY)
set out $::env(RSC_OUT)
file mkdir $out

proc fail {message} {
    puts "FAIL  flat $::mode $::corner: $message"
    exit 1
}

foreach file [list $port_results/6_final.v $top_results/6_final.v $parasitics $port_parasitics \
                  constraints/rsc_top.$mode.sdc {*}$libraries] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
if {[llength $libraries] < 17} {
    fail "[llength $libraries] Liberty files, expected the 15 cell libraries and the SRAMs"
}

# libraries of this corner
foreach library $libraries {
    read_liberty $library
}

# netlists
read_verilog $port_results/6_final.v
read_verilog $top_results/6_final.v
link_design rsc_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == rsc_port" *] {get_full_name $cell}]]
if {$partitions ne {u_port0 u_port1 u_port2 u_port3}} {
    fail "partition instances are '$partitions', expected u_port0 to u_port3"
}
set black_boxes 0
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
        incr black_boxes
        if {$black_boxes <= 5} {
            puts "no Liberty cell for [get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
}
if {$black_boxes} {
    fail "$black_boxes leaf instances without a Liberty cell"
}

# parasitics, stitched across the partition pins
read_spef $parasitics

# constraints
# The SDC places its port budgets at the mean register arrival, which it
# finds only once clocks are propagated.
set ::clock_tree_built 1
read_sdc constraints/rsc_top.$mode.sdc
set_propagated_clock [all_clocks]

# The top's constraints derate only the top's SRAMs. The partitions' two-port
# SRAMs also have only a typical view, so they get the partition's 10% here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# OpenSTA passes no clock edge through an ICG whose SE is a constant 1, so
# with test_mode held high every gated register would go untimed. We leave
# test_mode free instead, which only adds its own paths at the shift period.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
}

# The SDC's set_load is timed right only with the port nets read after it.
read_spef $port_parasitics

# every endpoint constrained
set failures 0
set unconstrained [sta::redirect_string_begin; check_setup -verbose -unconstrained_endpoints; sta::redirect_string_end]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained -> count]} {
    puts [join [lrange [split $unconstrained "\n"] 0 10] "\n"]
    puts "FAIL  flat $mode $corner: $count unconstrained endpoints"
    incr failures
} elseif {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    fail "check_setup report not understood"
}

# annotation
# Drivers that reach no load (dummy clock loads, spare ties, unread SRAM
# bits) have no parasitics and are left out.
proc has_loads {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set pins [$net connected_pin_iterator]
    set loads 0
    while {[$pins has_next]} {
        incr loads [[$pins next] is_load]
    }
    $pins finish
    return $loads
}
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
set section ""
set missing {}
set partial 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
        set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            fail "unannotated driver $name not found"
        }
        if {[has_loads [$pin net]]} {
            lappend missing $name
        }
    } elseif {$line ne "" && !($section eq "partial" && [string match " *" $line])} {
        fail "parasitic annotation report line not understood: $line"
    }
}
if {$section ne "partial"} {
    fail "parasitic annotation report incomplete"
}
puts "flat $mode $corner: [llength $missing] loaded drivers without parasitics, $partial with part of them"
if {[llength $missing] || $partial} {
    set listing [open $out/unannotated.txt w]
    puts $listing [join $missing "\n"]
    close $listing
    puts $annotation
    fail "parasitics missing, loaded drivers listed in $out/unannotated.txt"
}

# slack
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    if {($corner eq "slow" && $side eq "max") || ($corner eq "fast" && $side eq "min")} {
        set verdict [expr {$worst >= 0.0 ? "PASS" : "FAIL"}]
        set limit "WNS at least 0"
        incr failures [expr {$verdict eq "FAIL"}]
    } else {
        set verdict "info"
        set limit "judged at the other corner"
    }
    puts [format "%-5s flat %s %s %s: WNS %.1f ps, TNS %.1f ps (%s)" $verdict $mode $corner $check $worst $total $limit]
}

# worst paths
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $out/setup_endpoints.txt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end > $out/hold_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1

# clock skew and insertion, across both levels
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

if {$failures} {
    exit 1
}
