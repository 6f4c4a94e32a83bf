#!/usr/bin/env tclsh
# Writes the project's tightened ASAP7 set-up from the installed kit: tclsh make_kit.tcl PLATFORM_DIR OUT_DIR

lassign $argv platform_dir out_dir
if {$platform_dir eq "" || $out_dir eq ""} {
    puts stderr "usage: make_kit.tcl PLATFORM_DIR OUT_DIR"
    exit 2
}
file mkdir $out_dir

proc fail {message} {
    puts stderr "make_kit: $message"
    exit 1
}

proc read_text {path} {
    if {[string match *.gz $path]} {
        set channel [open "|gzip -dc $path"]
    } else {
        set channel [open $path]
    }
    set text [read $channel]
    close $channel
    return $text
}

# cell names of every flavour at SS
set flavours {L LVT R RVT SL SLVT}
set cells {}
foreach {tag flavour} $flavours {
    foreach path [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*] {
        foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]] {
            lappend cells $name
        }
    }
}
set cells [lsort -unique $cells]
if {[llength $cells] < 600} {
    fail "found only [llength $cells] cells under $platform_dir/lib/NLDM"
}

# platform dont-use list, kept as it stands
set platform_dont_use {}
foreach line [split [read_text $platform_dir/config.mk] \n] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> patterns]} {
        lappend platform_dont_use {*}$patterns
    }
}
if {![llength $platform_dont_use]} {
    fail "no DONT_USE_CELLS in $platform_dir/config.mk"
}

# Yosys maps plain flops to DFFHQx4 unless barred, and it has no scan twin.
# Falling-edge flops, set/reset flops and latches have no scan twin either,
# and the RTL needs none of them.
set project_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DFFLQNx*_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_*
    DLLx*_ASAP7_75t_*
}
foreach pattern $project_dont_use {
    if {![llength [lsearch -all -glob $cells $pattern]]} {
        fail "dont-use pattern $pattern matches no cell of the kit"
    }
}
set dont_use $platform_dont_use
lappend dont_use {*}$project_dont_use

# SLVT serves timing repair only, so synthesis never picks it
set synth_dont_use {*_ASAP7_75t_SL}

# clock tree cells in the main flavour
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_inverters {INVx4_ASAP7_75t_L INVx8_ASAP7_75t_L INVx13_ASAP7_75t_L}
foreach cell [concat $clock_buffers $clock_inverters] {
    if {$cell ni $cells} {
        fail "clock cell $cell is not in the kit"
    }
    foreach pattern $dont_use {
        if {[string match $pattern $cell]} {
            fail "clock cell $cell is barred by $pattern"
        }
    }
}

# every scan-mappable flop keeps its twin
foreach cell [lsearch -all -inline -glob $cells DFFHQNx*] {
    set twin [string map {DFFHQN SDFH} $cell]
    if {$twin ni $cells} {
        fail "$cell has no scan twin $twin"
    }
}

# Wire R and C per layer come from OpenRCX on a routed test block, one for
# each top layer. The kit's rules hold no via resistance, so RCX reads it
# from the database, where set_layer_rc puts it, and the via figures of the
# kit's setRC.tcl stay.
set via_rc {}
foreach line [split [read_text $platform_dir/setRC.tcl] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> via resistance]} {
        dict set via_rc $via $resistance
    }
}

set work_dir [file dirname $out_dir]/kit_rc
file mkdir $work_dir
set env(RSC_PLATFORM_DIR) $platform_dir
set env(RSC_RULES) $platform_dir/rcx_patterns.rules
set env(RSC_WORK_DIR) $work_dir

# Signal wires are estimated on the horizontal and vertical layers that carry
# most of the routing, and clock wires on M5, whose resistance is under half
# of the platform's clock default.
foreach {top_layer signal_layers} {M6 {M2 M3 M4 M5} M7 {M2 M3 M4 M5 M6}} {
    set env(RSC_TOP_LAYER) $top_layer
    set env(RSC_RC_TABLE) $work_dir/wire_rc_$top_layer.txt
    file delete $env(RSC_RC_TABLE)
    if {[catch {exec nice openroad -exit -no_init -no_splash -threads 1 [file dirname [info script]]/wire_rc.tcl \
            > $work_dir/wire_rc_$top_layer.log 2>@1}]} {
        puts stderr [exec tail -n 20 $work_dir/wire_rc_$top_layer.log]
        fail "wire RC extraction for $top_layer failed, see $work_dir/wire_rc_$top_layer.log"
    }
    set layer_rc {}
    foreach line [split [read_text $env(RSC_RC_TABLE)] \n] {
        if {[llength $line] == 3} {
            dict set layer_rc [lindex $line 0] [lrange $line 1 2]
        }
    }

    set channel [open $out_dir/rc_$top_layer.tcl w]
    puts $channel "# wire RC for routing up to $top_layer, from OpenRCX on a routed test block"
    set number [string range $top_layer 1 end]
    for {set i 1} {$i <= $number} {incr i} {
        if {![dict exists $layer_rc M$i]} {
            fail "no extracted RC for M$i up to $top_layer"
        }
        lassign [dict get $layer_rc M$i] resistance capacitance
        puts $channel "set_layer_rc -layer M$i -resistance $resistance -capacitance $capacitance"
    }
    for {set i 1} {$i < $number} {incr i} {
        if {![dict exists $via_rc V$i]} {
            fail "setRC.tcl gives no resistance for V$i"
        }
        puts $channel "set_layer_rc -via V$i -resistance [dict get $via_rc V$i]"
    }
    puts $channel "set_wire_rc -signal -layers {$signal_layers}"
    puts $channel "set_wire_rc -clock -layer M5"
    close $channel
}

# lists and make variables
set channel [open $out_dir/dont_use.txt w]
puts $channel [join $dont_use \n]
close $channel

set channel [open $out_dir/clock_cells.txt w]
puts $channel [join [concat $clock_buffers $clock_inverters] \n]
close $channel

set channel [open $out_dir/kit.mk w]
puts $channel "KIT_DIR := $out_dir"
puts $channel "KIT_VT := LVT RVT SLVT"
puts $channel "KIT_DONT_USE := $dont_use"
puts $channel "KIT_SYNTH_DONT_USE := $synth_dont_use"
puts $channel "KIT_CLOCK_BUFFERS := $clock_buffers"
puts $channel "KIT_CLOCK_INVERTERS := $clock_inverters"
puts $channel "KIT_SLVT_MAX_PCT := 25"
close $channel

puts "make_kit: [llength $cells] cells, [llength $dont_use] dont-use patterns, wrote $out_dir"
