# Hold margin on the partitions' timing views, for the top's timing ECO only
#
# Flat timing of run 028 (both netlists and parasitics) missed hold by
# 4.7 ps on top registers fed by the partitions' pay_* and evt_* outputs,
# where the top read through the views passed by 2.7 ps. The views'
# clock-to-output arcs are about 255 ps at FF, so an early derate of 0.90
# in place of 0.95 takes about 13 ps off them, which covers that 7.4 ps
# with about 5 ps to spare. Sign-off reads its own SDC without this.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */rsc_port]
