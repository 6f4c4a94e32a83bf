name,figure,value
rsc_port,bench_cycles,92538
rsc_port,bench_eligible_per_kcycle,90.909
rsc_port,bench_load_end_ns,83492.3
rsc_port,bench_load_start_ns,65485.7
rsc_port,bench_passed_eligible,0
rsc_port,bench_rx_stall_cycles,0
rsc_port,cell_area_um2,7302.13
rsc_port,core_area_um2,18672.1
rsc_port,die_area_um2,19269.5
rsc_port,excepted_endpoints,1866
rsc_port,exceptions,7
rsc_port,hold_slack_ns,0.006577
rsc_port,max_delays_ns,10.943
rsc_port,period_ns,0.943
rsc_port,power_mw,28.4908
rsc_port,setup_slack_ns,0.001692
rsc_port,synth_cells,37043
rsc_port,timed_endpoints,55186
rsc_port,wire_length_um,322033
rsc_top,bench_cycles,92538
rsc_top,bench_eligible_per_kcycle,90.909
rsc_top,bench_load_end_ns,83492.3
rsc_top,bench_load_start_ns,65485.7
rsc_top,bench_passed_eligible,0
rsc_top,bench_rx_stall_cycles,0
rsc_top,cell_area_um2,5459.79
rsc_top,core_area_um2,124100
rsc_top,die_area_um2,125980
rsc_top,excepted_endpoints,822
rsc_top,exceptions,14
rsc_top,hold_slack_ns,0.000786
rsc_top,max_delays_ns,10.943
rsc_top,period_ns,0.943
rsc_top,power_mw,145.641
rsc_top,setup_slack_ns,0.008871
rsc_top,synth_cells,27552
rsc_top,timed_endpoints,44765
rsc_top,wire_length_um,546733
