# Detailed route of an ECO, again after a pin-access stop
#
# On a routed block the router can stop in its first pass on a pin without
# an access point (DRT-1231), on a net that the ECO did not touch but whose
# wires now block the pin of a rerouted one (run 030: the scan enable of
# u_ring.stage_q[3][13] in the partition's clock ECO). The wires of each
# named pin's net are taken out and the route is run again, three times at
# most. The pin names come from the run's log, which the flow writes as the
# tool prints.
#
# A stopped pass leaves the wires that it had already made. In run 032 the
# partition's timing ECO stopped 60% into its first pass with 1,932
# markers, and the second attempt, routing on top of them, started at 5,181
# and still had 1,952 after 13 passes. The wires of the ECO's own nets
# (eco_nets, a dict of name and net) are therefore taken out again as well.
proc eco_detailed_route {log report {eco_nets {}}} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set start [file size $log]
        if {![catch {detailed_route -output_drc $report -drc_report_iter_step 1 -verbose 1} message]} {
            return
        }
        if {$attempt == 4 || ![string match *DRT-1231* $message]} {
            error $message
        }
        set channel [open $log]
        seek $channel $start
        set text [read $channel]
        close $channel
        set nets {}
        foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                set iterm [$block findITerm [string map {\\ {}} $pin]]
            }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco route: no pin $pin to clear after DRT-1231"
            }
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
        if {[dict size $nets] == 0} {
            error "eco route: DRT-1231 without a pin name in $log"
        }
        dict for {name net} [dict merge $eco_nets $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco route: attempt $attempt stopped on DRT-1231, wires of [dict size $nets] nets taken out: [dict keys $nets]"
    }
}
