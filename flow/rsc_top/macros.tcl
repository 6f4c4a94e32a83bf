# Partitions in one row along the south edge in port order, a link SRAM at
# each end with its pins facing inward, and each pair's completion FIFO in
# the strip at the pair's outer end

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(RSC_CHANNEL)

# instances of a master, in name order, so port and pair 0 come first
proc instances_of {block master_name count} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        utl::error FLW 971 "[llength $found] instances of $master_name, expected $count"
    }
    return [lsort -dictionary $found]
}

proc place_fixed {block name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    set halo [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

proc width_of {block name} {
    return [expr {double([[[$block findInst $name] getMaster] getWidth]) / [$block getDbUnitsPerMicron]}]
}

proc height_of {block name} {
    return [expr {double([[[$block findInst $name] getMaster] getHeight]) / [$block getDbUnitsPerMicron]}]
}

# Link SRAMs against the core's top edge, so that the pins at their upper
# end lie beside the strip. Their pins are on the west edge, so the west one
# is mirrored.
lassign [instances_of $block fakeram7_2048x39 2] west_link east_link
set link_width [width_of $block $west_link]
set link_y [expr {$core_top - [height_of $block $west_link]}]
place_fixed $block $west_link $core_left $link_y MY
place_fixed $block $east_link [expr {$core_right - $link_width}] $link_y R0

# Partitions, never mirrored, so every copy has its receive pins in one
# place. They stand on a band of rows that holds the receive port buffers
# right under their pins.
set row_pair 0.54
set south_band [expr {$row_pair * ceil(($::env(MACRO_ROWS_HALO_Y) + $::env(RSC_SOUTH_ROWS) * $row_pair / 2) / $row_pair)}]
set ports [instances_of $block rsc_port 4]
set port_width [width_of $block [lindex $ports 0]]
set port_height [height_of $block [lindex $ports 0]]
set x [expr {$core_left + $link_width + $channel}]
set junctions {}
foreach port $ports {
    place_fixed $block $port $x [expr {$core_bottom + $south_band}] R0
    set x [expr {$x + $port_width + $channel}]
    lappend junctions [expr {$x - $channel / 2}]
}

# The channels beside the partitions are kept for wires and the buffers on
# them. A register placed there next to a partition's west-edge pins ends up
# wired to cells in the next channel, straight across a partition, so the
# global placer gets soft blockages over them.
set channel_bottom [expr {round(($core_bottom + $south_band) * $dbu)}]
set channel_top [expr {round(($core_bottom + $south_band + $port_height) * $dbu)}]
foreach junction [concat [expr {$core_left + $link_width + $channel / 2}] $junctions] {
    set blockage [odb::dbBlockage_create $block [expr {round(($junction - $channel / 2) * $dbu)}] $channel_bottom \
        [expr {round(($junction + $channel / 2) * $dbu)}] $channel_top]
    $blockage setSoft
}

# Completion FIFOs, against the core's top edge less the halo, at the outer
# end of their pair beside the link SRAM's channel, pins facing the pair.
# Over a junction they blocked M2 and M4 right where the merge gathers the
# two ports' payload, and global routing overflowed around them.
set fifos [instances_of $block fakeram_256x64 2]
set fifo_width [width_of $block [lindex $fifos 0]]
set fifo_y [expr {$core_top - $::env(MACRO_ROWS_HALO_Y) - [height_of $block [lindex $fifos 0]]}]
set site 0.054
set west_fifo_x [expr {$core_left + $link_width + $channel}]
set east_fifo_x [expr {$core_right - $link_width - $channel - $fifo_width}]
foreach fifo $fifos fifo_x [list $west_fifo_x $east_fifo_x] orientation {MY R0} {
    place_fixed $block $fifo [expr {$site * round($fifo_x / $site)}] $fifo_y $orientation
}

puts [format "macros: partitions from x %.2f, %.2f um apart; link SRAMs at y %.2f; FIFOs at y %.2f, %.2f um above the partitions" \
    [expr {$core_left + $link_width + $channel}] [expr {$port_width + $channel}] $link_y $fifo_y \
    [expr {$fifo_y - $core_bottom - $south_band - $port_height}]]
