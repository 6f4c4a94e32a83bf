# Timing ECO on the routed partition, in its own flow variant: repair on
# the extracted parasitics, route what changed, then the stock final report
# and GDS.

ECO_BASE := $(call results,rsc_port)

$(eval $(call stage_inputs,rsc_port,eco,flow/common/eco_timing.tcl flow/common/open_design.tcl flow/common/report_corners.tcl,final))

$(FLOW_BUILD)/rsc_port/stamps/eco.done: $(FLOW_BUILD)/rsc_port/stamps/eco.inputs $(FLOW_BUILD)/rsc_port/stamps/final.done
	$(call orfs,rsc_port) FLOW_VARIANT=eco run RUN_SCRIPT=flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco \
		RSC_DATABASE=$(ECO_BASE)/6_final.odb RSC_ECO_SDC=$(ECO_BASE)/6_final.sdc RSC_ECO_SPEF=$(ECO_BASE)/6_final.spef \
		RSC_ECO_SETUP_MARGIN=5
	$(call orfs,rsc_port) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	touch $@

.PHONY: eco-rsc_port
eco-rsc_port: $(FLOW_BUILD)/rsc_port/stamps/eco.done
