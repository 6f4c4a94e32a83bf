name,figure,value
rsc_port,bench_cycles,92538
rsc_port,bench_eligible_per_kcycle,90.909
rsc_port,bench_load_end_ns,83492.3
rsc_port,bench_load_start_ns,65485.7
rsc_port,bench_passed_eligible,0
rsc_port,bench_rx_stall_cycles,0
rsc_port,cell_area_um2,7164.93
rsc_port,core_area_um2,18678.8
rsc_port,die_area_um2,19276.4
rsc_port,excepted_endpoints,1874
rsc_port,exceptions,7
rsc_port,hold_slack_ns,0.009577
rsc_port,max_delays_ns,10.943
rsc_port,period_ns,0.943
rsc_port,power_mw,28.403
rsc_port,setup_slack_ns,-0.013266
rsc_port,synth_cells,36488
rsc_port,timed_endpoints,54743
rsc_port,wire_length_um,330992
