# rsc_port for placement and repair: functional clocks with the test controls
# left free, so that shift paths are repaired for hold as well
set sdc_mode flow
source constraints/rsc_port.sdc

# Placement buffers high-fanout nets into local trees. With nets of 46 to 90
# sinks the placement estimate put 10 to 17 ps on the wire to the farthest
# sink where the routed wire took 33 to 77 ps (run 019), so post-CTS slack
# stood up to 150 ps above routed slack on those paths.
set_max_fanout 24 [current_design]
