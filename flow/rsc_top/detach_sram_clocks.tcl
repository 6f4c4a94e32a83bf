source $::env(RSC_FLOW_DIR)/common/split_gates.tcl

# SRAM clock pins leave the net here and join the register tree after the
# build (cts_repair.tcl). The partitions stay on it: their timing views give
# the tree builder their own insertion delay, so it reaches them that much
# ahead of the top's registers.

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "rsc_port"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend ::sram_clock_pins $iterm [$net getName]
            $iterm disconnect
        }
    }
}
puts "sram clocks: [expr {[llength $::sram_clock_pins] / 2}] pins detached"
