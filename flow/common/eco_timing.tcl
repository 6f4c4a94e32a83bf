# Timing ECO on the routed database: repair on the extracted parasitics of
# both corners, then route only what changed. Written as 6_1_fill, so the
# stock final report and GDS stages follow.

source $::env(RSC_FLOW_DIR)/common/open_design.tcl
source $::env(RSC_FLOW_DIR)/common/eco_route.tcl
read_sdc $::env(RSC_ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RSC_ECO_SPEF)
}
puts "eco: before"
source $::env(RSC_FLOW_DIR)/common/report_corners.tcl

set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A threshold swap changes only the implant layers of a cell: the kit's
# three flavours of every cell have the same outline and the same pin and
# obstruction shapes on every routing and cut layer. Such a cell keeps its
# place and wires. In run 032 the wires of 14 swapped cells and of their
# neighbours, sent back to the router, still held 1,952 markers after 13
# passes in the partition's crowded receive corner.
set ::eco_layouts {}
proc master_layout {master} {
    set name [$master getName]
    if {![dict exists $::eco_layouts $name]} {
        set shapes [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getType] in {ROUTING CUT}} {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set ::eco_layouts $name [lsort $shapes]
    }
    return [dict get $::eco_layouts $name]
}
proc same_layout {inst old_master} {
    set master [$inst getMaster]
    if {[$master getName] eq $old_master} {
        return 1
    }
    return [expr {[master_layout $master] eq [master_layout [[ord::get_db] findMaster $old_master]]}]
}

# Flops and clock gates keep their masters. A new master reroutes the cell's
# clock leaf and scan nets, and in run 023 a threshold swap of one flop sent
# its leaf net, its scan enable (24 sinks) and five more nets back to the
# router, whose first pass then stopped on a pin-access error (DRT-1231).
# Their masters are barred as targets rather than the cells made
# dont_touch: a dont_touch cell's pins take no buffer either, and the
# setup repair of run 023 then stopped on a scan input (RSZ-3006).
set clocked_cells [concat [all_registers -cells] [get_cells -quiet -filter "ref_name =~ ICG*"]]
set clocked_masters [get_lib_cells -quiet {*/DFF* */SDF* */ICG* */DHL* */DLL* */ASYNC_DFF*}]
set barred {}
foreach lib_cell $clocked_masters {
    dict set barred [get_name $lib_cell] 1
}
foreach cell $clocked_cells {
    set ref [get_property $cell ref_name]
    if {[[[ord::get_db] findMaster $ref] getType] eq "BLOCK"} {
        continue
    }
    if {![dict exists $barred $ref]} {
        error "eco: [get_full_name $cell] uses $ref, which the barred list misses"
    }
}
set_dont_use $clocked_masters
puts "eco: [llength $clocked_cells] flops and clock gates keep their masters ([dict size $barred] masters barred)"

remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

# Extraction puts a few pins just over the slew limit (322 ps against 320
# at FF in run 013), which placement estimates had kept under it.
repair_design -verbose

# Buffer removal and pin swaps would rewire nets that keep their wires, so
# only sizing, threshold swaps and new buffers are allowed.
repair_timing -setup -setup_margin $::env(RSC_ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
# Hold is taken from threshold swaps first. A cell moved to the slowest
# flavour keeps its place and wires, while a hold buffer must be placed and
# routed: in run 032 two hold buffers by the partition's crowded receive
# pins left 323 markers that 64 passes did not clear. A swap is kept only
# while setup through the cell stays at its margin, or where it was if that
# is lower.
proc setup_through {pin} {
    set paths [find_timing_paths -path_delay max -corner slow -through $pin]
    if {[llength $paths] == 0} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}
proc hold_through {pin} {
    set paths [find_timing_paths -path_delay min -corner fast -through $pin]
    if {[llength $paths] == 0} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}
# The paths go stale once a cell changes, so the cells are listed first.
set candidates {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $::env(RSC_ECO_HOLD_MARGIN)] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {[get_property $pin direction] ne "output" || [llength $cell] == 0} {
            continue
        }
        set ref [get_property $cell ref_name]
        if {![dict exists $barred $ref] && [regexp {^(.*_ASAP7_75t_)(L|SL)$} $ref]} {
            lappend candidates $cell $pin
        }
    }
}
set hold_swaps 0
foreach {cell pin} $candidates {
    set ref [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $ref -> base flavour] || [hold_through $pin] >= $::env(RSC_ECO_HOLD_MARGIN)} {
        continue
    }
    set slower [get_lib_cells -quiet */${base}R]
    if {[llength $slower] == 0} {
        continue
    }
    set floor [expr {min($::env(RSC_ECO_SETUP_MARGIN), [setup_through $pin])}]
    replace_cell $cell [lindex $slower 0]
    if {[setup_through $pin] < $floor} {
        replace_cell $cell [lindex [get_lib_cells */$ref] 0]
    } else {
        incr hold_swaps
    }
}
puts "eco: $hold_swaps cells moved to the slowest threshold for hold"
source $::env(RSC_FLOW_DIR)/common/report_corners.tcl

# Hold is repaired only where it misses: the flow's margin, asked again
# here, buys a few hundred buffers on a database that already meets hold.
# A level may ask buffers for a smaller margin than the swaps
# (RSC_ECO_HOLD_BUFFER_MARGIN).
set buffer_margin $::env(RSC_ECO_HOLD_MARGIN)
if {[info exists ::env(RSC_ECO_HOLD_BUFFER_MARGIN)]} {
    set buffer_margin $::env(RSC_ECO_HOLD_BUFFER_MARGIN)
}
repair_timing -hold -hold_margin $buffer_margin -setup_margin 0 \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
# Only new and resized cells may move: every other cell is locked while
# they are legalised, and placed again after.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [same_layout $inst [lindex [dict get $placed $name] 0]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are routed again.
set changed 0
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
        lassign [dict get $placed $name] master location
        if {[same_layout $inst $master] && $location eq [$inst getLocation]} {
            continue
        }
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
# A changed cell can take the access points of its neighbours' pins: in
# run 023 the router stopped on the data pin of an untouched flop beside a
# swapped one (DRT-1231). Signal nets of cells within a micron in the row,
# and one row above and below, are routed again too; clock nets are left.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
        lassign [dict get $placed $name] master location
        if {[same_layout $inst $master] && $location eq [$inst getLocation]} {
            continue
        }
    }
    lappend changed_cells $inst
}
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round(1.0 * $dbu)}]
set halo_y [expr {round(0.27 * $dbu)}]
set bin [expr {round(2.0 * $dbu)}]
set bins {}
foreach other [$block getInsts] {
    if {[[$other getMaster] isFiller] || [[$other getMaster] getType] ne "CORE"} {
        continue
    }
    set obox [$other getBBox]
    for {set bx [expr {[$obox xMin] / $bin}]} {$bx <= [$obox xMax] / $bin} {incr bx} {
        for {set by [expr {[$obox yMin] / $bin}]} {$by <= [$obox yMax] / $bin} {incr by} {
            dict lappend bins "$bx,$by" $other
        }
    }
}
set neighbour_nets 0
foreach inst $changed_cells {
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - $halo_x}]
    set yl [expr {[$box yMin] - $halo_y}]
    set xh [expr {[$box xMax] + $halo_x}]
    set yh [expr {[$box yMax] + $halo_y}]
    set seen {}
    for {set bx [expr {$xl / $bin}]} {$bx <= $xh / $bin} {incr bx} {
        for {set by [expr {$yl / $bin}]} {$by <= $yh / $bin} {incr by} {
            if {![dict exists $bins "$bx,$by"]} {
                continue
            }
            foreach other [dict get $bins "$bx,$by"] {
                if {[dict exists $seen $other]} {
                    continue
                }
                dict set seen $other 1
                set obox [$other getBBox]
                if {[$obox xMax] < $xl || [$obox xMin] > $xh || [$obox yMax] < $yl || [$obox yMin] > $yh} {
                    continue
                }
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
                        continue
                    }
                    if {![dict exists $nets [$net getName]]} {
                        dict set nets [$net getName] $net
                        incr neighbour_nets
                    }
                }
            }
        }
    }
}
puts "eco: $neighbour_nets nets of neighbouring cells routed again too"
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed cells new or changed, [dict size $nets] nets to route again"

global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The clock tree's non-default rule (double spacing) is a routing intent,
# not a layout rule. Read back from the database, the detailed router
# applies it to every shape of those nets, pin access included, and raised
# 1,126 spacing markers against the M1 and M2 rails and cell pins (run 015),
# every one on a net with that rule; it had routed the same wires clean.
# The ECO touches no clock net, so the rule is taken off the untouched ones
# before routing; a clock net that the ECO would touch stops it.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    if {[dict exists $nets [$net getName]]} {
        error "eco: clock net [$net getName] touched by the ECO"
    }
    $net setNonDefaultRule NULL
    incr ndr_nets
}
puts "eco: non-default rule taken off $ndr_nets untouched clock nets"
# Markers are reported after every pass. With no net to route, the router
# is not run: read back, the partition of run 032 raised 131 markers and a
# pin-access stop (DRT-1231) on wires that its own route had left clean,
# and cleared them only to 323 after 64 passes.
if {[dict size $nets] > 0} {
    eco_detailed_route $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log $::env(REPORTS_DIR)/5_route_drc.rpt $nets
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
