# rsc_port constraints, shared by the mode files, which set sdc_mode first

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
foreach sram {fakeram_256x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# test controls
if {$sdc_mode eq "func"} {
    # Functional mode holds the scan muxes and clock-gate overrides off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # Shift forces every clock gate open; scan_en stays free, so shift and
    # capture are both timed at the shift period.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The flow's own mode leaves the test controls free for hold repair.
    # They switch only at the shift clock, where the shift mode times them,
    # so their setup at the core period is left out here.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set ring_side [at_mean_arrival ring_clk]
set core_budget [expr {0.4 * $clk_period}]
set ring_budget [expr {0.4 * $ring_period}]

# receive stream: the top's 380 ps (Ports and budgets). The data, keep,
# user and last inputs get 40 ps more for the top's route from its south
# edge to the partition pins and the clock offset there (the top's route
# took about 30 ps in run 018). rx_tvalid gets 30 ps more, for the route
# only: it also opens the root clock gate, which is clocked about 300 ps
# before the registers. At 380 ps that check had 38.5 ps to spare in the
# partition (run 015) but missed by 1.4 ps in flat timing once the top's
# 21 ps input buffer and route were added (run 021). Data may also come up to 40 ps
# before the partition's mean register clock: run 018 put the partitions'
# registers up to 27 ps behind the top's at FF, so the hold margin is kept
# inside the partition, where the receive paths have room.
if {$sdc_mode eq "shift"} {
    set rx_budget $core_budget
    set rx_valid_budget $core_budget
} else {
    set rx_budget 420.0
    set rx_valid_budget 410.0
}
set rx_early -40.0
set rx_data [get_ports {rx_tdata* rx_tkeep* rx_tuser* rx_tlast}]
set_input_delay {*}$core_side -max $rx_budget $rx_data
set_input_delay {*}$core_side -min $rx_early $rx_data
set_input_delay {*}$core_side -max $rx_valid_budget [get_ports rx_tvalid]
set_input_delay {*}$core_side -min $rx_early [get_ports rx_tvalid]
set_output_delay {*}$core_side -max $rx_budget [get_ports rx_tready]
set_output_delay {*}$core_side -min 0.0 [get_ports rx_tready]

# payload, events and slots to and from the top's strip
set core_inputs [get_ports {pay_tready evt_link_ready evt_close_ready slot_valid slot_data* slot_built rst_n}]
set core_outputs [get_ports {pay_tdata* pay_tkeep* pay_tuser* pay_tvalid evt_link_valid evt_link_data* evt_close_valid evt_close_data* slot_ready}]
set_input_delay {*}$core_side -max $core_budget $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_output_delay {*}$core_side -max $core_budget $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

# configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_side -max $ring_budget $ring_inputs
set_input_delay {*}$ring_side -min 0.0 $ring_inputs
set_output_delay {*}$ring_side -max $ring_budget $ring_outputs
set_output_delay {*}$ring_side -min 0.0 $ring_outputs

# scan: chains 0 to 3 on clk, chain 4 on ring_clk; the enables come with clk
# and reach the ring registers as a crossing
set_input_delay {*}$core_side -max $core_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_side -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_side -max $core_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_side -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring_side -max $ring_budget [get_ports {scan_in[4]}]
set_input_delay {*}$ring_side -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_side -max $ring_budget [get_ports {scan_out[4]}]
set_output_delay {*}$ring_side -min 0.0 [get_ports {scan_out[4]}]
set_input_delay {*}$core_side -max $core_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -min 0.0 [get_ports {scan_en test_mode}]

# clock crossings
# The ring node and the core exchange requests and acknowledges through
# two-stage synchronisers, with the data held until the far side has taken
# it. The held data needs only a bound of one core period and no hold check.
set crossing_bound [expr {min($clk_period, $ring_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
