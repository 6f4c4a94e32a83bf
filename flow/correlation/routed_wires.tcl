# Routed DEF of a level and the cut layer of every via, for the RC fit

read_db $::env(RSC_DATABASE)
set block [ord::get_db_block]
set out $::env(RSC_OUT)

write_def $out/routed.def

set channel [open $out/vias.txt w]
foreach via [[[ord::get_db] getTech] getVias] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            puts $channel "[$via getName] [$layer getName]"
            break
        }
    }
}
foreach via [$block getVias] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            puts $channel "[$via getName] [$layer getName]"
            break
        }
    }
}
close $channel
