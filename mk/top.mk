# Top level: the partition's abstract, then rsc_top from synthesis to GDS.
# The top has rules of its own, because its synthesis reads the abstract.

# Eight threads: the top's stages up to global route run beside at most
# the partition's sign-off.
TOP_CORES := 8

# The top's detailed route is the longest step of the build and runs when
# little else does.
TOP_ROUTE_CORES := 13
TOP := $(FLOW_BUILD)/rsc_top
TOP_STAMPS := $(TOP)/stamps
ABSTRACT := $(FLOW_BUILD)/rsc_port_abstract
ABSTRACT_CORNERS := slow typical fast

# The partition may come from another work area (PORT_BUILD), and its views
# from any stage with a database. The routed partition is read with its
# SPEF, so the views carry its clock tree.
PORT_BUILD ?= $(FLOW_BUILD)
ABSTRACT_SOURCE ?= 6_final
PORT_RESULTS := $(PORT_BUILD)/rsc_port/results/asap7/rsc_port/base
PORT_DATABASE := $(PORT_RESULTS)/$(ABSTRACT_SOURCE).odb
PORT_SPEF := $(wildcard $(PORT_RESULTS)/$(ABSTRACT_SOURCE).spef)
port_stage = $(patsubst $(ABSTRACT_SOURCE):%,%,$(filter $(ABSTRACT_SOURCE):%,3_place:place 4_cts:cts 5_1_grt:global_route 6_final:eco))

# Built here, the partition is brought up to date first; from elsewhere,
# its database must exist.
ifeq ($(PORT_BUILD),$(FLOW_BUILD))
PORT_READY := $(FLOW_BUILD)/rsc_port/stamps/$(port_stage).done
else
PORT_READY := $(PORT_DATABASE)
endif

export RSC_ABSTRACT_DIR := $(ABSTRACT)
export RSC_PORT_GDS := $(PORT_RESULTS)/6_final.gds

top_orfs = $(call orfs,rsc_top) NUM_CORES=$(TOP_CORES)

# Each .inputs file holds the hashes of what its step reads, and the
# previous step's, and is rewritten only when they differ.
define top_inputs
$(1): FORCE $(KIT)/kit.mk $(3)
	@mkdir -p $$(@D)
	@{ $(if $(3),cat $(3);) sha256sum $(sort $(2)); echo 'KIT_DONT_USE=$(KIT_DONT_USE) NUM_CORES=$(TOP_CORES)' $(4); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$(@F): inputs changed"; fi
endef

# partition abstract, one corner a session
$(eval $(call top_inputs,$(ABSTRACT)/stamps/abstract.inputs,$(PORT_DATABASE) $(PORT_SPEF) flow/common/write_abstract.tcl \
	flow/common/open_design.tcl flow/rsc_port/config.mk constraints/rsc_port.flow.sdc constraints/rsc_port.sdc))
$(ABSTRACT)/stamps/abstract.inputs: $(PORT_READY)

$(ABSTRACT)/stamps/abstract.done: $(ABSTRACT)/stamps/abstract.inputs $(PORT_READY)
	for corner in $(ABSTRACT_CORNERS); do \
		$(call orfs,rsc_port) WORK_HOME=$(ABSTRACT) NUM_CORES=$(TOP_CORES) run \
			RUN_SCRIPT=flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			RSC_DATABASE=$(PORT_DATABASE) RSC_CORNER=$$corner || exit 1; \
	done
	touch $@

# mean register latency inside the partition, for the top's tree
$(ABSTRACT)/stamps/latency.done: $(ABSTRACT)/stamps/abstract.done flow/rsc_top/port_latency.tcl
	$(call orfs,rsc_port) WORK_HOME=$(ABSTRACT) NUM_CORES=$(TOP_CORES) run \
		RUN_SCRIPT=flow/rsc_top/port_latency.tcl RUN_LOG_NAME_STEM=latency RSC_DATABASE=$(PORT_DATABASE)
	touch $@

.PHONY: abstract-rsc_port
abstract-rsc_port: $(ABSTRACT)/stamps/abstract.done

# The partition's pins were placed once by flow/rsc_port/pins.tcl and are
# kept in flow/rsc_port/pin_positions.tcl, so that a new partition run leaves
# its LEF, and with it the top's layout, as it was. This rule writes them
# again from the partition's database. Without the file, pins.tcl places
# them afresh.
.PHONY: pin-positions-rsc_port
pin-positions-rsc_port:
	$(call orfs,rsc_port) WORK_HOME=$(FLOW_BUILD)/rsc_port_pins run RUN_SCRIPT=flow/rsc_port/write_pin_positions.tcl \
		RUN_LOG_NAME_STEM=pins RSC_DATABASE=$(PORT_DATABASE) RSC_PIN_FILE=$(CURDIR)/flow/rsc_port/pin_positions.tcl

# top stages
# Synthesis to route follow the partition's LEF, whose pins are fixed
# (flow/rsc_port/pin_positions.tcl). A change of the partition that leaves
# its LEF alone reruns the top from its ECO stages, which re-time and repair
# the routed top against the partition's new timing views and latency.
TOP_RTL_FILES := rtl/rsc_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/top/*.sv)
TOP_VIEW_FILES = $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT)/rsc_port_$(corner).lib) $(ABSTRACT)/rsc_port_latency.tcl
$(eval $(call top_inputs,$(TOP_STAMPS)/synth.inputs,$(TOP_RTL_FILES) flow/rsc_top/config.mk \
	flow/common/synth.tcl flow/common/abc_delay.script flow/common/count_cells.tcl \
	constraints/rsc_top.sdc constraints/rsc_top.flow.sdc $(wildcard $(KIT)/*) $(ABSTRACT)/rsc_port.lef))
$(TOP_STAMPS)/synth.inputs: $(ABSTRACT)/stamps/abstract.done
$(eval $(call top_inputs,$(TOP_STAMPS)/floorplan.inputs,flow/rsc_top/floorplan.tcl flow/rsc_top/macros.tcl \
	flow/rsc_top/pdn.tcl flow/rsc_top/rail_feeds.tcl flow/common/scan_swap.tcl flow/common/scan_trace.tcl flow/common/check_supplies.tcl,$(TOP_STAMPS)/synth.inputs))
$(eval $(call top_inputs,$(TOP_STAMPS)/global_place.inputs,flow/rsc_top/pins.tcl flow/common/scan_stitch.tcl \
	flow/common/scan_trace.tcl flow/rsc_top/detours.tcl flow/common/connect_supplies.tcl,$(TOP_STAMPS)/floorplan.inputs))
$(eval $(call top_inputs,$(TOP_STAMPS)/place.inputs,flow/common/place_repair.tcl,$(TOP_STAMPS)/global_place.inputs))
$(eval $(call top_inputs,$(TOP_STAMPS)/cts.inputs,flow/rsc_top/detach_sram_clocks.tcl flow/common/split_gates.tcl flow/rsc_top/cts_balance.tcl flow/rsc_top/clock_wires.tcl flow/rsc_top/register_balance.tcl flow/common/clock_arrival.tcl flow/common/cts_repair.tcl \
	flow/common/scan_restitch.tcl flow/common/scan_trace.tcl flow/common/report_corners.tcl,$(TOP_STAMPS)/place.inputs))
$(eval $(call top_inputs,$(TOP_STAMPS)/global_route.inputs,flow/rsc_top/grt_balance.tcl flow/rsc_top/register_balance.tcl flow/common/report_corners.tcl,$(TOP_STAMPS)/cts.inputs))
$(eval $(call top_inputs,$(TOP_STAMPS)/route.inputs,flow/rsc_top/config.mk,$(TOP_STAMPS)/global_route.inputs,'ROUTE_CORES=$(TOP_ROUTE_CORES)'))
$(eval $(call top_inputs,$(TOP_STAMPS)/final.inputs,flow/rsc_top/final_layers.tcl flow/common/final_timing.tcl \
	$(wildcard $(RSC_PORT_GDS)) $(TOP_VIEW_FILES),$(TOP_STAMPS)/route.inputs))
$(TOP_STAMPS)/final.inputs: $(ABSTRACT)/stamps/latency.done

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.inputs
	$(top_orfs) do-yosys-canonicalize do-yosys do-1_synth
	@cat $(call reports,rsc_top)/synth_cells.txt
	touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.inputs $(TOP_STAMPS)/synth.done
	$(top_orfs) do-floorplan
	touch $@

$(TOP_STAMPS)/global_place.done: $(TOP_STAMPS)/global_place.inputs $(TOP_STAMPS)/floorplan.done
	$(top_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.inputs $(TOP_STAMPS)/global_place.done
	$(top_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.inputs $(TOP_STAMPS)/place.done | $(ABSTRACT)/stamps/latency.done
	$(top_orfs) do-4_1_cts do-4_cts
	touch $@

$(TOP_STAMPS)/global_route.done: $(TOP_STAMPS)/global_route.inputs $(TOP_STAMPS)/cts.done
	$(top_orfs) do-5_1_grt
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.inputs $(TOP_STAMPS)/global_route.done
	$(top_orfs) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# filled database, extracted timing, final netlist and the GDS with the
# partition's own merged in
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.inputs $(TOP_STAMPS)/route.done
	$(top_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# ECO on the routed top, in two stages. The clock ECO (eco_clock.tcl) sets
# the partitions' clock pins against the top's registers on extracted
# parasitics; it starts from the routed result kept as 6_final_pre_eco.*.
# The timing ECO, as on the partition (mk/flow_eco.mk), then repairs on the
# clock ECO's database and parasitics, and its result becomes 6_final.*.
TOP_ECO_BASE := $(call results,rsc_top)
$(eval $(call top_inputs,$(TOP_STAMPS)/eco_clock.inputs,flow/rsc_top/eco_clock.tcl flow/common/eco_route.tcl flow/common/open_design.tcl \
	flow/common/clock_arrival.tcl flow/common/report_corners.tcl,$(TOP_STAMPS)/final.inputs,'ECO_CORES=$(ECO_CORES)'))
# Hold buffers added by the timing ECO lose a few ps once routed: in run
# 025 hold went from +0.2 ps before the ECO's route to -2.6 ps after it,
# so the top's ECO repairs hold to a margin of 5 ps.
TOP_ECO_HOLD_MARGIN := 5
$(eval $(call top_inputs,$(TOP_STAMPS)/eco_timing.inputs,flow/common/eco_timing.tcl flow/common/eco_route.tcl flow/common/open_design.tcl \
	flow/common/report_corners.tcl flow/common/eco_constraints.tcl,$(TOP_STAMPS)/eco_clock.inputs,'ECO_CORES=$(ECO_CORES) HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)'))
# The first timing round repairs hold after setup with no setup margin, and
# its route then cost up to 22 ps of setup (run 028: -15.2 ps at SS from
# rel0_tvalid, through one of its hold buffers, to
# u_pair0.u_link.release_live). A second round repairs setup on the first
# round's extracted parasitics and leaves hold alone unless it misses.
TOP_ECO_SETUP_MARGIN := 5
$(eval $(call top_inputs,$(TOP_STAMPS)/eco.inputs,flow/common/eco_timing.tcl flow/common/eco_route.tcl flow/common/open_design.tcl \
	flow/common/report_corners.tcl,$(TOP_STAMPS)/eco_timing.inputs,'SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) HOLD_MARGIN=0'))

$(TOP_STAMPS)/eco_clock.done: $(TOP_STAMPS)/eco_clock.inputs $(TOP_STAMPS)/final.done
	for ext in odb sdc spef v gds; do \
		[ $(TOP_ECO_BASE)/6_final_pre_eco.$$ext -nt $(TOP_STAMPS)/final.done ] || \
			cp $(TOP_ECO_BASE)/6_final.$$ext $(TOP_ECO_BASE)/6_final_pre_eco.$$ext || exit 1; \
	done
	$(top_orfs) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=flow/rsc_top/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_clock \
		RSC_DATABASE=$(TOP_ECO_BASE)/6_final_pre_eco.odb RSC_ECO_SDC=$(TOP_ECO_BASE)/6_final_pre_eco.sdc \
		RSC_ECO_SPEF=$(TOP_ECO_BASE)/6_final_pre_eco.spef
	touch $@

# The port budgets are read again on the routed tree before the timing ECO
# (flow/common/eco_constraints.tcl says why).
$(TOP_STAMPS)/eco_timing.done: $(TOP_STAMPS)/eco_timing.inputs $(TOP_STAMPS)/eco_clock.done
	$(top_orfs) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=flow/common/eco_constraints.tcl RUN_LOG_NAME_STEM=5_4_eco_constraints \
		RSC_DATABASE=$(TOP_ECO_BASE)/5_4_eco_clock.odb RSC_ECO_SPEF=$(TOP_ECO_BASE)/5_4_eco_clock.spef \
		RSC_ECO_SDC_OUT=$(TOP_ECO_BASE)/5_4_eco_clock.sdc
	$(top_orfs) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco \
		RSC_DATABASE=$(TOP_ECO_BASE)/5_4_eco_clock.odb RSC_ECO_SDC=$(TOP_ECO_BASE)/5_4_eco_clock.sdc \
		RSC_ECO_SPEF=$(TOP_ECO_BASE)/5_4_eco_clock.spef RSC_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) RSC_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)
	cp $(TOP_ECO_BASE)/6_1_fill.sdc $(TOP_ECO_BASE)/6_final.sdc
	$(top_orfs) do-6_report do-gds
	touch $@

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.inputs $(TOP_STAMPS)/eco_timing.done
	for ext in odb sdc spef; do \
		cp $(TOP_ECO_BASE)/6_final.$$ext $(TOP_ECO_BASE)/5_5_eco_timing.$$ext || exit 1; \
	done
	$(top_orfs) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_5_eco \
		RSC_DATABASE=$(TOP_ECO_BASE)/5_5_eco_timing.odb RSC_ECO_SDC=$(TOP_ECO_BASE)/5_5_eco_timing.sdc \
		RSC_ECO_SPEF=$(TOP_ECO_BASE)/5_5_eco_timing.spef RSC_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) RSC_ECO_HOLD_MARGIN=0
	cp $(TOP_ECO_BASE)/6_1_fill.sdc $(TOP_ECO_BASE)/6_final.sdc
	$(top_orfs) do-6_report do-gds
	touch $@

.PHONY: synth-rsc_top floorplan-rsc_top global-place-rsc_top place-rsc_top cts-rsc_top global-route-rsc_top
.PHONY: route-rsc_top final-rsc_top eco-clock-rsc_top eco-timing-rsc_top eco-rsc_top timing-rsc_top constraints-rsc_top
synth-rsc_top: $(TOP_STAMPS)/synth.done
floorplan-rsc_top: $(TOP_STAMPS)/floorplan.done
global-place-rsc_top: $(TOP_STAMPS)/global_place.done
place-rsc_top: $(TOP_STAMPS)/place.done
cts-rsc_top: $(TOP_STAMPS)/cts.done
global-route-rsc_top: $(TOP_STAMPS)/global_route.done
route-rsc_top: $(TOP_STAMPS)/route.done
final-rsc_top: $(TOP_STAMPS)/final.done
eco-clock-rsc_top: $(TOP_STAMPS)/eco_clock.done
eco-timing-rsc_top: $(TOP_STAMPS)/eco_timing.done
eco-rsc_top: $(TOP_STAMPS)/eco.done

# placed timing at SS in functional mode
timing-rsc_top: place-rsc_top
	$(top_orfs) run RUN_SCRIPT=flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing \
		RSC_DATABASE=$(call results,rsc_top)/3_place.odb RSC_SDC=constraints/rsc_top.func.sdc

# every mode's constraints on the globally placed design
constraints-rsc_top: global-place-rsc_top
	$(call check_constraints,rsc_top)
