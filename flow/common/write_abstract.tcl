# Timing view of a hardened partition at one corner, and its LEF abstract

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $::env(RSC_CORNER)
set libraries [dict create \
    slow $::env(SLOW_LIB_FILES) \
    fast $::env(FAST_LIB_FILES) \
    typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
foreach path [dict get $libraries $corner] {
    read_liberty $path
}

read_db $::env(RSC_DATABASE)
source $::env(LAYER_PARASITICS_FILE)

# write_timing_model counts a port's driving cell into every arc, so the
# ports are read without one; the top drives them with its own cells.
proc set_driving_cell {args} {}
read_sdc constraints/[current_design].flow.sdc

set spef [file rootname $::env(RSC_DATABASE)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
# The arcs carry the partition's own tree: without this, a view written
# from a database without SPEF (4_cts) had ideal clocks inside, while the
# top's tree was balanced for the tree's latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set out $::env(RSC_ABSTRACT_DIR)
write_timing_model -library_name [current_design]_$corner $out/[current_design]_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/[current_design].lef
}
