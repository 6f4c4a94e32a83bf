# Area, channel, flavour, clock gating and clock tree targets of one level,
# on its routed database, or on a placed one while developing

source $::env(RSC_FLOW_DIR)/common/scan_trace.tcl
source $::env(RSC_FLOW_DIR)/common/open_design.tcl
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# A limit can be tightened from the environment, never loosened.
proc limit {name value direction} {
    if {[info exists ::env(RSC_LIMIT_$name)]} {
        set asked $::env(RSC_LIMIT_$name)
        set value [expr {$direction eq "max" ? min($value, $asked) : max($value, $asked)}]
    }
    return $value
}

set failures 0
proc check_figure {name value limit direction unit} {
    if {![string is double -strict $value]} {
        puts "FAIL  $::level $name could not be computed: $value"
        incr ::failures
        return
    }
    set ok [expr {$direction eq "max" ? $value <= $limit : $value >= $limit}]
    set bound [expr {$direction eq "max" ? "at most" : "at least"}]
    puts [format "%s  %s %s %.1f%s (%s %s%s)" [expr {$ok ? "PASS" : "FAIL"}] $::level $name $value $unit $bound $limit $unit]
    incr ::failures [expr {!$ok}]
}
proc report_figure {name value unit} {
    if {![string is double -strict $value]} {
        puts "FAIL  $::level $name could not be computed: $value"
        incr ::failures
        return
    }
    puts [format "info  %s %s %.1f%s (no limit)" $::level $name $value $unit]
}
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# utilization and flavours
set core [$block getCoreArea]
set used 0.0
set cells 0
set slvt 0
set flops 0
set gated 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    incr slvt [string match *_SL $name]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} {
        incr flops
        incr gated [behind_gate [$inst findITerm CLK]]
    }
}
report_figure "core utilization" [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}] "%"
check_figure "SLVT share of $cells cells" [expr {$cells ? 100.0 * $slvt / $cells : "no cells"}] [limit SLVT_PCT $::env(KIT_SLVT_MAX_PCT) max] max "%"
check_figure "flops behind clock gates, of $flops" [expr {$flops ? 100.0 * $gated / $flops : "no flops"}] [limit GATED_PCT 85.0 min] min "%"

# channels between the partitions, and between the outer ones and the link SRAMs
if {$level eq "rsc_top"} {
    set partitions {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
            if {[[$inst getMaster] getName] eq "rsc_port"} {
                lappend partitions $inst
            }
        }
    }
    if {[llength $partitions] != 4} {
        puts "FAIL  $level [llength $partitions] partitions placed, expected 4"
        incr failures
    }
    set channels {}
    foreach partition $partitions {
        set box [$partition getBBox]
        foreach side {west east} {
            set gap ""
            foreach other $macros {
                set other_box [$other getBBox]
                if {$other eq $partition || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
                    continue
                }
                set distance [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
                if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
                    set gap $distance
                    set pair [lsort [list [$partition getName] [$other getName]]]
                }
            }
            if {$gap ne ""} {
                dict set channels $pair [microns $gap]
            }
        }
    }
    set widest "no channel found"
    dict for {pair width} $channels {
        puts [format "      channel between %s and %s: %.2f um" {*}$pair $width]
        if {$widest eq "no channel found" || $width > $widest} {
            set widest $width
        }
    }
    check_figure "widest channel" $widest [limit CHANNEL_UM 12.0 max] max " um"
}

# clock tree, on the extracted parasitics
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
if {[file exists $::env(RSC_PARASITICS)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RSC_PARASITICS)
    }
} elseif {$::env(RSC_PARASITICS) in {placement global_routing}} {
    estimate_parasitics -$::env(RSC_PARASITICS)
    puts "note  $level clock figures rest on estimated parasitics ($::env(RSC_PARASITICS))"
} else {
    puts "FAIL  $level parasitics $::env(RSC_PARASITICS) missing"
    exit 1
}

# Skew is OpenSTA's, between launch and capture registers of real paths, and
# insertion is the longest source-to-register latency; the specification
# sets no limit on either, so both are reported.
foreach corner {slow fast} {
    foreach {kind report} [list skew "report_clock_skew -setup -scenes $corner -digits 1" \
                                latency "report_clock_latency -scenes $corner -digits 1"] {
        set text [sta::redirect_string_begin; eval $report; sta::redirect_string_end]
        puts $text
        set clock ""
        set found {}
        foreach line [split $text "\n"] {
            if {[regexp {^Clock (\S+)$} $line -> clock]} {
                continue
            }
            if {$kind eq "skew" && [regexp {^\s*(-?[\d.]+) setup skew$} $line -> value]} {
                dict set found $clock $value
            } elseif {$kind eq "latency" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]
                      && ![dict exists $found $clock]} {
                dict set found $clock $late
            }
        }
        foreach name {clk ring_clk} {
            set value [expr {[dict exists $found $name] ? [dict get $found $name] : "no $kind line for $name"}]
            report_figure "$name $kind at $corner" $value " ps"
        }
    }
}

if {$failures} {
    utl::error FLW 980 "$failures targets missed or not computed"
}
puts "targets: all met on $level"
