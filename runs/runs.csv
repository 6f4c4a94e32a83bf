run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-22,rsc_port,synth,,,,,,,ROUND_SLICES 1: 34101 logic cells (38914 with 2)
001,2026-12-22,rsc_top,synth,,,,,,,24036 logic cells of its own with the partition as a black box
002,2026-12-22,rsc_port,place,88.8,0.0,-13.3,0,,,ideal clocks; global-route probe 0 overflow
003,2026-12-22,rsc_port,cts,-352.3,-98724.0,-133.6,,,,stopped in setup repair: scan_en timed at the core period into the ring_clk flops (flow mode)
004,2026-12-22,rsc_port,cts,-118.5,-118.5,-102.2,,,,RSZ-0060 after 8426 hold buffers: SRAM clock pins on register leaves up to 65 um away
005,2026-12-22,rsc_port,cts,-119.0,-119.0,-44.7,,,,RSZ-0060 after 8428 hold buffers: scan inputs need about one buffer a flop
006,2026-12-22,rsc_port,cts,-119.3,-168.1,-13.8,,,7743,13388 hold buffers under a 40% cap; root clock gate enable the only setup miss
006,2026-12-22,rsc_port,global_route,-136.3,-354.9,15.0,0,,7782,525 more hold buffers; root clock gate enable the only setup miss
010,2026-12-22,rsc_top,place,-26.3,-58.6,-0.1,,,,placed partition views; die 690.0 x 182.5 um; 28856 cells
007,2026-12-22,rsc_port,cts,-62.4,,-1.3,,,7706,trial in its own work area: clock gates LVT and the root gate ICGx3; 12839 hold buffers
007,2026-12-22,rsc_port,global_route,-78.7,,14.3,0,,7733,trial; detailed route stopped to leave the machine to run 006
006,2026-12-22,rsc_port,route,,,,,,,detailed route unfinished at the end of the session: 18689 then 3175 violations after passes 0 and 1
008,2026-12-22,rsc_port,cts,-11.3,,-0.9,,,,registered wake terms (commit 258c574); 10182 hold buffers
008,2026-12-22,rsc_port,global_route,-20.2,-20.2,14.7,0,,,53318 cells
008,2026-12-22,rsc_port,detailed_route,,,,,18396,,first pass only; stopped in the second pass
012,2026-12-22,rsc_port,cts,3.4,,15.0,,,,scan chains re-ordered along the clock tree; 3133 hold buffers
012,2026-12-22,rsc_port,global_route,1.2,,13.3,0,,,416135 um of wire
012,2026-12-22,rsc_port,final,-18.1,-18.1,11.4,0,0,7247,GDS; signoff FAIL: structure crossings slack electrical record
014,2026-12-22,rsc_top,cts,-145.0,-910.5,9.2,,,,views from the partition's 4_cts database; 8439 hold buffers
014,2026-12-22,rsc_top,global_route,-91.3,-812.9,-7.9,0,,,668362 um of wire; stopped in the first detailed-route pass
013,2026-12-22,rsc_port,cts,3.4,,15.0,,,,scan_out port buffers restored; 3133 hold buffers
013,2026-12-22,rsc_port,global_route,2.2,,12.8,0,,,416305 um of wire
013,2026-12-22,rsc_port,final,-13.3,-13.3,9.6,0,0,7165,GDS; signoff FAIL: electrical (slew 2 ps over at FF) and stale pending rows; slack open
015,2026-12-23,rsc_port,eco,,,,,1032,,ECO route in place on run 013's database stopped after two passes: 1126 then 1032 spacing markers on read-back wires
015,2026-12-23,rsc_top,route,,,,,2,,from run 014's global route; 2 h 00 min on 11 threads; 616642 um; 2 M6 markers at the ring_clk pin
015,2026-12-23,rsc_top,final,-96.2,-12686.3,-23.0,0,2,,GDS; flow SDC with views from the partition's 4_cts database
015,2026-12-23,rsc_top,signoff,-96.2,-12380,-44.6,,,,signoff with the routed partition's views: slack electrical ir clocks fail; flat -96.2 setup and -53.5 hold
016,2026-12-23,rsc_port,eco,11.6,0,9.5,0,0,7165,ECO on run 013's routed database: non-default rule off untouched clock nets; 94 markers after pass 0 then none; 21 min on 11 threads
016,2026-12-23,rsc_port,signoff,11.6,0,9.5,,0,7165,SIGNOFF PASS (27 checks); slew 317.5 ps of 320; mutants 90%
017,2026-12-23,rsc_top,global_route,-67.4,-186.9,-8.0,0,,,views of run 016; partition clk pins balanced on global-route parasitics (444 to 471 ps for 460); 950 hold buffers
017,2026-12-23,rsc_top,route,,,,,0,,1 h 34 min on 11 threads; 561832 um; ring_clk pin clear
017,2026-12-23,rsc_top,final,-66.1,,-8.5,0,0,,GDS; flow SDC
017,2026-12-23,rsc_top,signoff,-38.6,-38.6,-7.1,,0,5688,signoff FAIL only on a stale output-hold row (removed); open: mutants ir clocks electrical; levels drc routing lvs pass; flat -46.2 setup -34.9 hold
018,2026-12-23,rsc_top,cts,-24.8,,5.5,,,,split gates (50 added); 32 clock repeaters; register groups balanced (432 buffers); 3257 hold buffers
018,2026-12-23,rsc_top,global_route,-23.7,-62.6,5.6,0,,,register groups again (108 buffers); wires over 150 um repeated; layer reduction 20%; 251 hold buffers
018,2026-12-23,rsc_top,route,,,,,0,,2 h 28 min on 11 threads; 541949 um
018,2026-12-23,rsc_top,final,-32.4,-208.2,-19.1,0,0,,GDS; flow SDC
018,2026-12-23,rsc_top,signoff,-20.5,,-27.1,,0,5557,signoff FAIL on stale rows (slew passes; record figures); open: mutants ir slack clocks; VDD drop passes; port skew 4 registers; drc run apart; flat -32.3 setup -43.4 hold
019,2026-12-23,rsc_port,cts,3.4,,15.0,,,,receive budgets 420 ps (rx_tvalid 380) and -40 ps early; 4124 hold buffers
019,2026-12-23,rsc_port,global_route,3.0,,13.7,0,,,
019,2026-12-23,rsc_port,final,-12.2,,7.1,0,0,,3 h 24 min of detailed route on 11 threads
019,2026-12-23,rsc_port,eco,8.5,,7.1,0,0,,2 threshold swaps; route clean after pass 2
019,2026-12-23,rsc_top,cts,-74.3,,-55.4,,,,trial on the partition's global-route views; 10382 hold buffers at a 25 ps margin; register balance 443 + 9 buffers
019,2026-12-23,rsc_top,global_route,-98.2,-532.2,,,,,trial stopped in hold repair (-31.8 ps on a scan input not moving)
020,2026-12-24,rsc_top,cts,-44.9,-349.6,9.8,,,,first tree: partitions on the tree; top registers 830.6 ps; 2921 hold buffers
020,2026-12-24,rsc_top,global_route,-9.3,-14.6,9.9,0,,,first tree; detailed route stopped after 40 min
020,2026-12-24,rsc_top,cts,-11.4,-22.4,9.9,,,,partition clk pins fed from the clock port; top registers 606.7 ps; 1254 hold buffers
020,2026-12-24,rsc_top,global_route,-12.9,-54.7,10.0,0,,,fed pins; top registers 687.1 ps; 739 hold buffers
020,2026-12-24,rsc_top,final,-12.1,-35.1,-3.2,0,0,,1 h 57 min of detailed route on 13 threads
020,2026-12-24,rsc_top,eco,-11.2,,-1.4,0,0,,3 resized and 11 hold buffers; signoff SS setup -16.3 ps (2 endpoints) and FF hold -1.4 ps (1)
021,2026-12-24,rsc_top,eco,9.8,0.0,0.7,0,0,,clock ECO: 1 delay buffer at u_port0/clk and u_port3/clk; timing ECO 1 VT swap; signoff SS setup +6.4 ps and FF hold +1.7 ps
022,2026-12-24,rsc_top,global_route,-10.9,,9.9,0,,,ring_clk pins fed from their port; pins within 18 ps of target; 731 hold buffers; not routed
023,2026-12-24,rsc_port,global_route,0.4,,15.0,0,,,measured wire RC and rx_tvalid 410 ps without a fanout limit: 6149 hold buffers; placement vs global-route estimate 77.5%; replaced before detailed route
023,2026-12-24,rsc_port,final,2.5,0.0,6.3,0,0,,fanout limit 24: 2941 hold buffers; DRT 3 h 29 min; post-CTS slack correlation 90.4%; RC fit M5 C -5.5%; ECO route stopped on DRT-1231
024,2026-12-24,rsc_port,eco,10.4,0.0,6.3,0,0,,ECO with flop and clock-gate masters barred and neighbour nets rerouted: 1 buffer and 1 VT swap; 101 nets rerouted; signoff PASS (setup +10.4 ps SS hold +6.0 ps FF)
025,2026-12-25,rsc_top,global_route,0.2,,9.6,0,,,top rebuilt on run 024's partition views: 2142 hold buffers after the tree
025,2026-12-25,rsc_top,eco,6.7,0.0,-2.6,0,0,,routed -31.7/-10.9 ps; clock ECO 3 buffers; timing ECO 11 resized and 5 hold buffers; hold still -2.6 ps at FF (flow); signoff not run on it
026,2026-12-25,rsc_top,eco,6.9,0.0,4.2,0,0,,timing ECO with hold to 5 ps: 11 resized and 32 hold buffers; signoff setup -11.4 ps at hw0_tready (port budgets' reference register 18.3 ps later on the routed tree than in the flow's SDC)
026,2026-12-25,rsc_top,eco,12.4,0.0,4.7,0,0,,SDC read again on the routed tree before the timing ECO: 14 resized and 13 hold buffers; signoff setup +13.4 ps SS hold +4.7 ps FF; 29 checks pass and mutants stay open; flat timing +3.7/+3.0 ps
027,2026-12-25,rsc_port,synth,,,,,,,RTL of commit 2e146b6: 34189 logic cells
027,2026-12-25,rsc_port,cts,1.9,,14.8,,,,M5 wire C 0.1678 fF/um; 2748 hold buffers
027,2026-12-25,rsc_port,global_route,-13.7,,13.6,0,,,123 hold buffers
027,2026-12-25,rsc_port,final,-2.6,,8.5,0,0,,DRT 1 h 10 min on 11 threads; correlation RC within 5% on M2 to M6 and slack 99.5% of the worst 200
027,2026-12-25,rsc_port,eco,13.6,0.0,8.5,0,0,,1 VT swap; signoff failed port skew (reset_stage 48.3 ps after the mean; 47.15 allowed)
027,2026-12-25,rsc_port,eco,13.2,0.0,3.8,0,0,,clock step took out 2 delay buffers above the ungated registers; signoff PASS 27 (setup +13.2 ps SS; hold +3.8 ps FF)
027,2026-12-25,rsc_port,eco,13.7,0.0,8.6,0,0,,ECO again with hold repaired to 6 ps: 2 hold buffers and 1 VT swap; signoff PASS 27 (setup +14.4 ps SS; hold +8.6 ps FF); correlation passes
028,2026-12-25,rsc_top,cts,-19.2,,3.4,,,,top on run 027's final partition views (RTL 2e146b6): 24604 logic cells of its own; 1989 hold buffers
028,2026-12-25,rsc_top,global_route,1.4,,8.2,0,,,382 hold buffers
028,2026-12-26,rsc_top,route,,,,0,0,,routed on run 027's partition LEF and views: DRT 14354 to 0 markers in 1 h 13 min on 13 threads
028,2026-12-26,rsc_top,final,-38.7,,-17.2,0,0,,on run 027's views (flow)
029,2026-12-26,rsc_port,synth,,,,,,,RTL of commit d91fb6c: 33795 logic cells
029,2026-12-26,rsc_port,cts,1.6,,14.9,,,,pins and core kept from run 027; 5907 hold buffers
029,2026-12-26,rsc_port,global_route,0.5,,15.0,0,,,65 hold buffers
029,2026-12-26,rsc_port,final,16.8,,7.2,0,0,,DRT 55 min on 11 threads
029,2026-12-26,rsc_port,eco,18.7,0.0,8.3,0,0,,1 hold buffer; signoff PASS 27 (setup +17.7 ps SS; hold +8.3 ps FF); correlation: slack 99.5% passes; RC fails on M5 (+6.4%) and M3 and M6 (not within 5% by two standard errors)
028,2026-12-26,rsc_top,final,-38.7,,-25.6,0,0,,on run 029's views (flow): port latency 345.2 ps at SS, 12.8 ps less than run 027's
028,2026-12-26,rsc_top,eco,13.7,0.0,2.7,0,0,,second timing round on extracted parasitics: 3 VT swaps; signoff setup +13.7 ps SS hold +2.7 ps FF; fails port skew at FF (u_pair0.u_cpl.taken 48.8 ps after the mean; 47.15 allowed) and mutants; flat timing -16.9/-4.7 ps; correlation misses
030,2026-12-26,rsc_port,route,-4.0,,-2.7,0,0,,RTL 45aa4cf (install answered at hand-over; four error closes): 34676 logic cells; 4517 hold buffers at CTS; DRT 1 h 12 min
030,2026-12-26,rsc_port,eco,2.0,0.0,6.6,0,0,,clock step took 2 buffers out (DRT-1231 retried once); 16 resized; 4 hold buffers; signoff PASS 27 (setup +1.7 ps SS; hold +6.6 ps FF); correlation fails both (slack 81.5%; RC M2 M3 M6)
031,2026-12-26,rsc_top,final,-38.7,,-20.4,0,0,,on run 030's views (flow): port latency 366.8 ps at SS
031,2026-12-26,rsc_top,eco,8.9,0.0,0.8,0,0,,clock ECO 7 buffers at partition pins and 24 out above late port registers; timing ECO 189 hold buffers (a try with a 0.90 early derate on the views left 624 markers and was dropped); signoff setup +8.9 ps SS hold +0.8 ps FF port skew 39.5 ps at FF; fails only on the stale port skew pending row and mutants open; flat timing -23.4/-7.1 ps; correlation misses
032,2026-12-26,rsc_port,route,-46.5,,-3.1,0,0,,RTL 0b7c72d (owed error closes in the frame queue): 36018 logic cells; 10565 flops; 2964 hold buffers at CTS; GRT -56.9 ps; DRT 1 h 17 min
032,2026-12-26,rsc_port,eco,5.8,0.0,0.3,0,,,15 threshold swaps and nothing routed (two earlier ECO routes stuck at 1952 and 323 markers); signoff FAIL: 29 nets open by the receive pins (routing and LVS), hold -18.8 ps FF on one of them; not finished
033,2026-12-26,rsc_top,cts,-42.3,,9.6,,,,on run 032's routed views before its ECO; 3090 hold buffers (9166 and GRT overflow 4109 on the 4_cts views)
033,2026-12-26,rsc_top,global_route,-31.5,,9.5,0,,,layer adjustment 0.08 (0.20 left 16 overflows and 0.15 left 4); 798 hold buffers; detailed route started; final and ECO not run since the partition did not finish
