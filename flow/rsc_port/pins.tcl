# Pin sides from the data flow: receive stream south and the streams to the
# top north, both between the SRAM blocks; ring and scan west, clear of the
# delay line; the core clock and reset north, where the top's tree comes from

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pins kept from pin_positions.tcl
# With FOOTPRINT_TCL the floorplan has placed every pin. The stock step means
# to skip place_pins then, but it has erased FOOTPRINT_TCL by this stage, and
# place_pins stops on a block with no pin left to place.
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {FIRM FIXED PLACED COVER LOCKED}} {
        incr unplaced
    }
}
if {$unplaced == 0} {
    proc ::place_pins {args} {
        puts "pins: every pin was placed by the floorplan"
    }
    return
}
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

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

# extent of each SRAM block
set west_east 0.0
set east_west 1e9
set west_bottom 1e9
set west_top 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 {
            set west_east [expr {max($west_east, double([$box xMax]) / $dbu)}]
            set west_bottom [expr {min($west_bottom, double([$box yMin]) / $dbu)}]
            set west_top [expr {max($west_top, double([$box yMax]) / $dbu)}]
        }
        fakeram_256x64 {
            set east_west [expr {min($east_west, double([$box xMin]) / $dbu)}]
        }
    }
}
set centre [format "%.2f-%.2f" [expr {$west_east + 2.0}] [expr {$east_west - 2.0}]]

# receive stream
set_io_pin_constraint -pin_names [ports $block rx_*] -region bottom:$centre

# payload, events, slots, core clock and reset
set_io_pin_constraint -pin_names [ports $block pay_* evt_* slot_* clk rst_n] -region top:$centre

# ring below the delay line, scan and test controls above it
set_io_pin_constraint -pin_names [ports $block ring_*] -region left:[format "0-%.2f" [expr {$west_bottom - 2.0}]]
set_io_pin_constraint -pin_names [ports $block scan_* test_mode] -region left:[format "%.2f-%.2f" [expr {$west_top + 2.0}] $die_top]
