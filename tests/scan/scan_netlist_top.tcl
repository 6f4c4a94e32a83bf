# Chain table and simulation netlist of the top, in a scratch session

read_db $::env(RSC_DATABASE)
set block [ord::get_db_block]

# Scan inputs, scan outputs and partition scan_in pins that a net reaches
# through buffers and inverters, each with the inversions on the way
proc scan_loads {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name eq "SI"} {
            lappend found [list [$inst getName] $inversions]
        } elseif {[$master isBlock] && [string match scan_in* $pin_name]} {
            lappend found [list "[$inst getName]/$pin_name" $inversions]
        } elseif {[regexp {^(BUF|HB)} $master_name]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $inversions]
        } elseif {[regexp {^(INV|CKINV)} $master_name]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
    }
    return $found
}

# Chains: top flops and inversions, QN included. A partition is entered
# at scan_in[j] and left at scan_out[j], because its own chains are
# checked by the partition's shift simulation.
set table [open $::env(RSC_CHAINS) w]
set chained {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inversions 0
    set partitions {}
    set seen {}
    while {1} {
        set loads {}
        if {$net ne "NULL"} {
            set loads [scan_loads $net 0]
        }
        if {[llength $loads] != 1} {
            utl::error FLW 973 "chain $chain: [llength $loads] scan loads after $length flops ($loads)"
        }
        lassign [lindex $loads 0] name path_inversions
        incr inversions $path_inversions
        if {$name eq "scan_out\[$chain\]"} {
            break
        }
        if {[string match scan_out* $name] || [dict exists $seen $name]} {
            utl::error FLW 974 "chain $chain: reaches $name again or on the wrong port after $length flops"
        }
        dict set seen $name 1
        if {[regexp {^(.*)/scan_in\[([0-9]+)\]$} $name -> partition partition_chain]} {
            lappend partitions "$partition chain $partition_chain"
            set net [[[$block findInst $partition] findITerm "scan_out\[$partition_chain\]"] getNet]
            continue
        }
        incr length
        incr inversions
        dict set chained $name 1
        set net [[[$block findInst $name] findITerm QN] getNet]
    }
    puts $table "$chain $length $inversions"
    if {[llength $partitions] == 0} {
        set partitions none
    }
    puts "scan chain $chain: $length top flops, $inversions inversions, partition [join $partitions {, }]"
}
close $table
if {$chain == 0} {
    utl::error FLW 975 "no scan_in ports"
}

# every scan flop of the top on a chain, and no plain flop left over
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} {
            utl::error FLW 976 "scan flop [$inst getName] is on no chain"
        }
    } elseif {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
puts "top scan flops: $scan_flops, all on a chain"
if {[llength $plain_flops] != 0} {
    utl::error FLW 977 "[llength $plain_flops] flops or latches without scan: [lrange $plain_flops 0 9]"
}

# Physical cells have no model, and the simulation needs none.
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $::env(RSC_NETLIST)
