# Physical flow: kit set-up, then ORFS stages per level, each rerun only
# when the content of its inputs changes

# Thread count is fixed, so placement and repair repeat exactly. Detailed
# routing, the longest stage, has a fixed count of its own.
NUM_CORES := 8
ROUTE_CORES := 11
FLOW_BUILD := $(BUILD)/flow
KIT := $(BUILD)/kit

# kit
.PHONY: kit
kit: $(KIT)/kit.mk
$(KIT)/kit.mk: flow/kit/make_kit.tcl flow/kit/wire_rc.tcl
	tclsh flow/kit/make_kit.tcl $(FLOW_HOME)/platforms/asap7 $(KIT)
-include $(KIT)/kit.mk

export KIT_DIR KIT_CLOCK_BUFFERS KIT_SLVT_MAX_PCT
export RSC_FLOW_DIR := flow
export RSC_SYNTH_DONT_USE := $(KIT_SYNTH_DONT_USE)

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(or $(2),$(NUM_CORES)) DONT_USE_CELLS='$(KIT_DONT_USE)'
results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base

check_constraints = for mode in func shift flow; do \
	$(call orfs,$(1)) run RUN_SCRIPT=flow/common/check_constraints.tcl RUN_LOG_NAME_STEM=constraints_$$mode \
		RSC_DATABASE=$(call results,$(1))/3_3_place_gp.odb RSC_LEVEL=$(1) RSC_MODE=$$mode || exit 1; \
	done

rtl_files = rtl/rsc_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/port/*.sv) $(if $(filter rsc_top,$(1)),$(wildcard rtl/top/*.sv))

# Each stage's .inputs file holds the hashes of what the stage reads, and
# the previous stage's, and is rewritten only when they differ.
define stage_inputs
$(FLOW_BUILD)/$(1)/stamps/$(2).inputs: FORCE $(KIT)/kit.mk $(if $(4),$(FLOW_BUILD)/$(1)/stamps/$(4).inputs)
	@mkdir -p $$(@D)
	@{ $(if $(4),cat $(FLOW_BUILD)/$(1)/stamps/$(4).inputs;) sha256sum $(sort $(3)); echo 'KIT_DONT_USE=$(KIT_DONT_USE) NUM_CORES=$(NUM_CORES)' $(5); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

define level
$(call stage_inputs,$(1),synth,$(call rtl_files,$(1)) flow/$(1)/config.mk flow/common/synth.tcl flow/common/abc_delay.script flow/common/count_cells.tcl constraints/$(1).sdc constraints/$(1).flow.sdc $(wildcard $(KIT)/*),)
$(call stage_inputs,$(1),floorplan,flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/pdn.tcl $(wildcard flow/$(1)/pin_positions.tcl) flow/common/scan_swap.tcl flow/common/scan_trace.tcl flow/common/check_supplies.tcl,synth)
$(call stage_inputs,$(1),global_place,flow/$(1)/pins.tcl flow/common/scan_stitch.tcl flow/common/scan_trace.tcl flow/common/connect_supplies.tcl,floorplan)
$(call stage_inputs,$(1),place,flow/common/place_repair.tcl $(wildcard flow/$(1)/place_repair.tcl),global_place)
$(call stage_inputs,$(1),cts,flow/common/detach_sram_clocks.tcl flow/common/cts_repair.tcl flow/common/scan_restitch.tcl flow/common/scan_trace.tcl flow/common/report_corners.tcl,place)
$(call stage_inputs,$(1),global_route,flow/common/report_corners.tcl,cts)
$(call stage_inputs,$(1),route,flow/$(1)/config.mk,global_route,'ROUTE_CORES=$(ROUTE_CORES)')
$(call stage_inputs,$(1),final,flow/common/final_timing.tcl,route)

$(FLOW_BUILD)/$(1)/stamps/synth.done: $(FLOW_BUILD)/$(1)/stamps/synth.inputs
	$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	@cat $(call reports,$(1))/synth_cells.txt
	touch $$@

$(FLOW_BUILD)/$(1)/stamps/floorplan.done: $(FLOW_BUILD)/$(1)/stamps/floorplan.inputs $(FLOW_BUILD)/$(1)/stamps/synth.done
	$(call orfs,$(1)) do-floorplan
	touch $$@

$(FLOW_BUILD)/$(1)/stamps/global_place.done: $(FLOW_BUILD)/$(1)/stamps/global_place.inputs $(FLOW_BUILD)/$(1)/stamps/floorplan.done
	$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $$@

$(FLOW_BUILD)/$(1)/stamps/place.done: $(FLOW_BUILD)/$(1)/stamps/place.inputs $(FLOW_BUILD)/$(1)/stamps/global_place.done
	$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $$@

$(FLOW_BUILD)/$(1)/stamps/cts.done: $(FLOW_BUILD)/$(1)/stamps/cts.inputs $(FLOW_BUILD)/$(1)/stamps/place.done
	$(call orfs,$(1)) do-4_1_cts do-4_cts
	touch $$@

$(FLOW_BUILD)/$(1)/stamps/global_route.done: $(FLOW_BUILD)/$(1)/stamps/global_route.inputs $(FLOW_BUILD)/$(1)/stamps/cts.done
	$(call orfs,$(1)) do-5_1_grt
	touch $$@

$(FLOW_BUILD)/$(1)/stamps/route.done: $(FLOW_BUILD)/$(1)/stamps/route.inputs $(FLOW_BUILD)/$(1)/stamps/global_route.done
	$(call orfs,$(1),$(ROUTE_CORES)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

# filled database, extracted timing, final netlist and GDS
$(FLOW_BUILD)/$(1)/stamps/final.done: $(FLOW_BUILD)/$(1)/stamps/final.inputs $(FLOW_BUILD)/$(1)/stamps/route.done
	$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $$@

.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) cts-$(1) global-route-$(1) route-$(1) final-$(1) timing-$(1) check-$(1) constraints-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/stamps/synth.done
floorplan-$(1): $(FLOW_BUILD)/$(1)/stamps/floorplan.done
global-place-$(1): $(FLOW_BUILD)/$(1)/stamps/global_place.done
place-$(1): $(FLOW_BUILD)/$(1)/stamps/place.done
cts-$(1): $(FLOW_BUILD)/$(1)/stamps/cts.done
global-route-$(1): $(FLOW_BUILD)/$(1)/stamps/global_route.done
route-$(1): $(FLOW_BUILD)/$(1)/stamps/route.done
final-$(1): $(FLOW_BUILD)/$(1)/stamps/final.done

# placed timing at SS in functional mode
timing-$(1): place-$(1)
	$(call orfs,$(1)) run RUN_SCRIPT=flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing \
		RSC_DATABASE=$(call results,$(1))/3_place.odb RSC_SDC=constraints/$(1).func.sdc

# floorplan and scan targets on the placed design, or on the globally placed one in CI
check-$(1): place-$(1)
	$(call orfs,$(1)) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		RSC_DATABASE=$(call results,$(1))/3_place.odb RSC_FLOORPLAN=$(call results,$(1))/2_floorplan.odb

# every mode's constraints on the globally placed design
constraints-$(1): global-place-$(1)
	$$(call check_constraints,$(1))
endef

$(eval $(call level,rsc_port))

# CI: the partition through global placement, then its constraints and
# floorplan checks
.PHONY: ci-flow
ci-flow: global-place-rsc_port
	$(call check_constraints,rsc_port)
	$(call orfs,rsc_port) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		RSC_DATABASE=$(call results,rsc_port)/3_3_place_gp.odb RSC_FLOORPLAN=$(call results,rsc_port)/2_floorplan.odb

.PHONY: FORCE
FORCE:
