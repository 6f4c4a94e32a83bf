# The partitions' ring, scan and test pins sit on their west edges, and a
# net between two of them, or to a top pin, would cross a partition where
# M7 alone is free and it runs upright. Each such pin gets a buffer in the
# strip right above the channel on its west side, so the net climbs the
# channel and runs along the strip. The global router left to itself takes
# the straight line and cannot rip the nets out of the partitions.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell BUFx4_ASAP7_75t_R
set channel $::env(RSC_CHANNEL)

# Buffers and nets get different names: a Verilog netlist can't hold a
# wire and an instance of one name, and the tool numbers both alike.
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rsc_port"} {
        continue
    }
    set outline [$inst getBBox]
    set x [expr {double([$outline xMin]) / $dbu - $channel / 2}]
    set y [expr {double([$outline yMax]) / $dbu + 2.0}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getBBox] xMin] != [$outline xMin]} {
            continue
        }
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] -location [list $x $y] \
                -buffer_name detour_buffer -net_name detour_net
        } else {
            insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_pins $name]] -location [list $x $y] \
                -buffer_name detour_buffer -net_name detour_net
        }
        incr count
    }
}
puts "detours: $count partition pins buffered above their channels"

source $::env(RSC_FLOW_DIR)/common/connect_supplies.tcl
