source $::env(RSC_FLOW_DIR)/common/split_gates.tcl

# SRAM clock pins leave the net here and join the register tree after the
# build (cts_repair.tcl). The partitions' clock pins leave it too. On the
# tree, the builder clocked them as macros with their insertion delay, which
# put 450 ps of delay buffers ahead of the top's registers; cts_balance.tcl
# gives them feeds of their own from the clock ports instead.

set ::sram_clock_pins {}
set ::port_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {[$master getName] ne "rsc_port"} {
            lappend ::sram_clock_pins $iterm [$net getName]
            $iterm disconnect
        } elseif {[[$iterm getMTerm] getName] in {clk ring_clk}} {
            lappend ::port_clock_pins $iterm [$net getName]
            $iterm disconnect
        }
    }
}
puts "sram clocks: [expr {[llength $::sram_clock_pins] / 2}] pins detached"
puts "port clocks: [expr {[llength $::port_clock_pins] / 2}] pins detached"
