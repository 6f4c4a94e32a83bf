# Timing ECO on the routed partition: repair on the extracted parasitics,
# route what changed, then the stock final report and GDS.

ECO_BASE := $(call results,rsc_port)

# Its detailed route still visits the whole die in its first pass, and then
# every marker that reading the routed database back raises, so it runs on
# the routing thread count.
ECO_CORES := 11

# Flat timing found hold 3 ps worse inside a partition than the partition
# alone (run 026, +6.0 against +3.0 ps), so the ECO repairs hold to 6 ps,
# by threshold swaps. Buffers, which must be routed, are added only where
# hold still misses: in run 032 two of them by the crowded receive pins
# left 323 routing markers that the router did not clear.
PORT_ECO_HOLD_MARGIN := 6
PORT_ECO_HOLD_BUFFER_MARGIN := 0

$(eval $(call stage_inputs,rsc_port,eco,flow/rsc_port/eco_clock.tcl flow/common/clock_arrival.tcl flow/common/eco_timing.tcl flow/common/eco_route.tcl flow/common/eco_constraints.tcl flow/common/open_design.tcl flow/common/report_corners.tcl,final,'ECO_CORES=$(ECO_CORES) HOLD_MARGIN=$(PORT_ECO_HOLD_MARGIN) HOLD_BUFFER_MARGIN=$(PORT_ECO_HOLD_BUFFER_MARGIN)'))

# The ECO works in place: the routed result is kept as 6_final_pre_eco.*,
# copied again whenever the final stage has run since, and the ECO always
# starts from that copy, so it repeats. Its result becomes 6_final.*. A
# clock step first takes late registers back towards the mean arrival
# (flow/rsc_port/eco_clock.tcl), and the port budgets are then read again on
# the routed tree, as at the top.
$(FLOW_BUILD)/rsc_port/stamps/eco.done: $(FLOW_BUILD)/rsc_port/stamps/eco.inputs $(FLOW_BUILD)/rsc_port/stamps/final.done
	for ext in odb sdc spef v gds; do \
		[ $(ECO_BASE)/6_final_pre_eco.$$ext -nt $(FLOW_BUILD)/rsc_port/stamps/final.done ] || \
			cp $(ECO_BASE)/6_final.$$ext $(ECO_BASE)/6_final_pre_eco.$$ext || exit 1; \
	done
	$(call orfs,rsc_port,$(ECO_CORES)) run RUN_SCRIPT=flow/rsc_port/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_clock \
		RSC_DATABASE=$(ECO_BASE)/6_final_pre_eco.odb RSC_ECO_SPEF=$(ECO_BASE)/6_final_pre_eco.spef
	$(call orfs,rsc_port,$(ECO_CORES)) run RUN_SCRIPT=flow/common/eco_constraints.tcl RUN_LOG_NAME_STEM=5_4_eco_constraints \
		RSC_DATABASE=$(ECO_BASE)/5_4_eco_clock.odb RSC_ECO_SPEF=$(ECO_BASE)/5_4_eco_clock.spef \
		RSC_ECO_SDC_OUT=$(ECO_BASE)/5_4_eco_routed.sdc
	$(call orfs,rsc_port,$(ECO_CORES)) run RUN_SCRIPT=flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco \
		RSC_DATABASE=$(ECO_BASE)/5_4_eco_clock.odb RSC_ECO_SDC=$(ECO_BASE)/5_4_eco_routed.sdc \
		RSC_ECO_SPEF=$(ECO_BASE)/5_4_eco_clock.spef RSC_ECO_SETUP_MARGIN=5 RSC_ECO_HOLD_MARGIN=$(PORT_ECO_HOLD_MARGIN) \
		RSC_ECO_HOLD_BUFFER_MARGIN=$(PORT_ECO_HOLD_BUFFER_MARGIN)
	cp $(ECO_BASE)/6_1_fill.sdc $(ECO_BASE)/6_final.sdc
	$(call orfs,rsc_port,$(ECO_CORES)) do-6_report do-gds
	touch $@

.PHONY: eco-rsc_port
eco-rsc_port: $(FLOW_BUILD)/rsc_port/stamps/eco.done
