# Core size from the synthesized area, counted with the scan twins that
# replace the flops right after this step

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# rows are 0.27 um and pair up for the followpin rails; sites are 0.054 um
set utilization [expr {$::env(RSC_UTILIZATION) / 100.0}]
set aspect $::env(RSC_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_pair 0.54
set site 0.054
set core_height [expr {$row_pair * round(sqrt($core_area / $aspect) / $row_pair)}]
set core_width [expr {$site * round($core_area / $core_height / $site)}]

# The core keeps the size for which pin_positions.tcl was written, so that
# the LEF that the top was laid out with still holds.
if {[info exists ::env(RSC_CORE_SIZE)] && $::env(RSC_CORE_SIZE) ne ""} {
    puts [format "core from the synthesized area: %.3f x %.3f um, kept at %s um" $core_width $core_height $::env(RSC_CORE_SIZE)]
    lassign $::env(RSC_CORE_SIZE) core_width core_height
}
set margin $::env(RSC_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "core %.3f x %.3f um: cells %.1f um2 (%d flops as scan flops), macros %.1f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $flops $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
