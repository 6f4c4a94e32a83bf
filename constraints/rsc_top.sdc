# rsc_top constraints, shared by the mode files, which set sdc_mode first

if {$sdc_mode eq "shift"} {
    set clk_period 10000.0
} else {
    set clk_period 943.0
}
set ring_period 10000.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their own delays get 10% each way.
foreach sram {fakeram7_2048x39 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# test controls
if {$sdc_mode eq "func"} {
    # Functional mode holds the scan muxes and clock-gate overrides off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]

    # The scan inputs reach only scan flops' SI pins, which the held scan_en
    # deselects. The partitions' timing views can't see that inside, so
    # the setup of these paths is left to the shift mode; hold stays.
    set_false_path -setup -from [get_ports scan_in*]

    # The scan outputs show the last flop of each chain, which only the
    # tester reads, in shift. Their setup is left to the shift mode, since
    # the east partitions' chains cross the die to the west edge; hold stays.
    set_false_path -setup -to [get_ports scan_out*]
} elseif {$sdc_mode eq "shift"} {
    # Shift forces every clock gate open; scan_en stays free, so shift and
    # capture are both timed at the shift period.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The flow leaves both enables free, so that shift paths get hold repair.
    # They change only in shift, at 10 ns, so their setup gets ten core
    # cycles, and their hold check stays at the launch edge.
    set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]

    # The scan inputs reach only scan flops' SI pins, so their setup is
    # sign-off's in shift mode alone (10 ns), as for the enables; functional
    # mode holds scan_en low and leaves it untimed. Timed at the core period
    # here, they missed setup by up to 136 ps through the partitions' views
    # (global route, run 015), so repair could not add the hold delay that
    # both modes need on them (-44.6 ps at FF, run 015).
    set_multicycle_path -setup 10 -from [get_ports scan_in*]
    set_multicycle_path -hold 9 -from [get_ports scan_in*]

    # The scan outputs likewise matter only in shift.
    set_multicycle_path -setup 10 -to [get_ports scan_out*]
    set_multicycle_path -hold 9 -to [get_ports scan_out*]

    # For the same reason the enables reach the ring registers within 10 ns,
    # not within the core period that bounds the crossings below.
    set_max_delay [expr {10 * $clk_period}] -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
}

# The partitions drive the six payload descriptor bits above the sequence
# number low, and their timing views give those pins no arc, so the merge
# registers that hold them are timed as constants.
set_case_analysis 0 [get_pins {u_port*/pay_tuser[58] u_port*/pay_tuser[59] u_port*/pay_tuser[60] u_port*/pay_tuser[61] u_port*/pay_tuser[62] u_port*/pay_tuser[63]}]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set ring_side [at_mean_arrival ring_clk]

# receive streams from the MACs, south
set rx_inputs [get_ports {rx*_tdata* rx*_tkeep* rx*_tuser* rx*_tlast rx*_tvalid}]
set_input_delay {*}$core_side -max 380.0 $rx_inputs
set_input_delay {*}$core_side -min 0.0 $rx_inputs
set_output_delay {*}$core_side -max 380.0 [get_ports rx*_tready]
set_output_delay {*}$core_side -min 0.0 [get_ports rx*_tready]

# host-write, completion and release streams to the DMA engines, north
set host_inputs [get_ports {hw*_tready cpl*_tready rel*_tdata* rel*_tvalid}]
set host_outputs [get_ports {hw*_tdata* hw*_tkeep* hw*_tuser* hw*_tvalid cpl*_tdata* cpl*_tvalid rel*_tready}]
set_input_delay {*}$core_side -max 470.0 $host_inputs
set_input_delay {*}$core_side -min 0.0 $host_inputs
set_output_delay {*}$core_side -max 470.0 $host_outputs
set_output_delay {*}$core_side -min 0.0 $host_outputs

# configuration ring, west
set_input_delay {*}$ring_side -max 4000.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_side -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_side -max 4000.0 [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_side -min 0.0 [get_ports {ring_in_ready ring_out_valid ring_out_data*}]

# scan: five chains a partition, the last on ring_clk, then the top's two
# clk chains and its ring_clk chain; the enables come with clk and reach the
# ring registers as a crossing
set core_budget [expr {0.4 * $clk_period}]
set ring_budget [expr {0.4 * $ring_period}]
for {set i 0} {$i < 23} {incr i} {
    if {$i % 5 == 4 || $i == 22} {
        set side $ring_side
        set budget $ring_budget
    } else {
        set side $core_side
        set budget $core_budget
    }
    set_input_delay {*}$side -max $budget [get_ports "scan_in\[$i\]"]
    set_input_delay {*}$side -min 0.0 [get_ports "scan_in\[$i\]"]
    set_output_delay {*}$side -max $budget [get_ports "scan_out\[$i\]"]
    set_output_delay {*}$side -min 0.0 [get_ports "scan_out\[$i\]"]
}
set_input_delay {*}$core_side -max $core_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -min 0.0 [get_ports {scan_en test_mode}]

# asynchronous resets
# Each reset enters its own two-stage synchroniser, so it needs a bound of
# one period of its clock and no hold check. The input delays give the bound
# a launch point: without them the synchronisers' first stages were left
# unconstrained (flat timing, run 015).
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clock crossings
# The ring nodes and the core exchange requests and acknowledges through
# two-stage synchronisers, with the data held until the far side has taken
# it. The held data needs only a bound of one core period and no hold check.
set crossing_bound [expr {min($clk_period, $ring_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
