# Correlation on the routed database: per-layer wire RC of the flow against
# OpenRCX, and post-CTS setup slack against extracted post-route slack

CORRELATION = $(BUILD)/checks/correlation

define correlation
.PHONY: correlation-$(1)
correlation-$(1): $(FLOW_BUILD)/$(1)/stamps/final.done
	@mkdir -p $(CORRELATION)/$(1)
	$(call orfs,$(1)) run RUN_SCRIPT=flow/correlation/routed_wires.tcl RUN_LOG_NAME_STEM=routed_wires \
		RSC_DATABASE=$(call results,$(1))/6_final.odb RSC_OUT=$(CORRELATION)/$(1)
	python3 flow/correlation/rc_fit.py --def $(CORRELATION)/$(1)/routed.def --vias $(CORRELATION)/$(1)/vias.txt \
		--spef $(call results,$(1))/6_final.spef --kit $(KIT)/$(2) | tee $(CORRELATION)/$(1)/rc_fit.txt; \
		status=$$$${PIPESTATUS[0]}; \
	$(call orfs,$(1)) run RUN_SCRIPT=flow/correlation/endpoint_slack.tcl RUN_LOG_NAME_STEM=slack_routed CORNERS=slow \
		RSC_DATABASE=$(call results,$(1))/6_final.odb RSC_SDC=constraints/$(1).func.sdc \
		RSC_SPEF=$(call results,$(1))/6_final.spef RSC_ENDPOINTS= RSC_SLACKS=$(CORRELATION)/$(1)/routed.txt || exit 1; \
	$(call orfs,$(1)) run RUN_SCRIPT=flow/correlation/endpoint_slack.tcl RUN_LOG_NAME_STEM=slack_cts CORNERS=slow \
		RSC_DATABASE=$(call results,$(1))/4_cts.odb RSC_SDC=constraints/$(1).func.sdc \
		RSC_SPEF= RSC_ENDPOINTS=$(CORRELATION)/$(1)/routed.txt RSC_SLACKS=$(CORRELATION)/$(1)/cts.txt || exit 1; \
	python3 flow/correlation/slack_compare.py --routed $(CORRELATION)/$(1)/routed.txt --cts $(CORRELATION)/$(1)/cts.txt \
		| tee $(CORRELATION)/$(1)/slack_compare.txt; \
	test $$$${PIPESTATUS[0]} -eq 0 -a $$$$status -eq 0
endef

$(eval $(call correlation,rsc_port,rc_M6.tcl))

# The wire estimate alone: placement against global-route parasitics on the
# global-routed database (a figure, not a check)
.PHONY: estimate-compare-rsc_port estimate-compare-rsc_top
estimate-compare-rsc_port estimate-compare-rsc_top: estimate-compare-%: $(FLOW_BUILD)/%/stamps/global_route.done
	@mkdir -p $(CORRELATION)/$*
	$(call orfs,$*) NUM_CORES=2 run RUN_SCRIPT=flow/correlation/estimate_compare.tcl RUN_LOG_NAME_STEM=estimate_compare \
		CORNERS=slow RSC_DATABASE=$(call results,$*)/5_1_grt.odb RSC_SDC=constraints/$*.func.sdc \
		RSC_SLACKS=$(CORRELATION)/$*/estimate_compare.txt
