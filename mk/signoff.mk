# Sign-off from a clean checkout: both levels to GDS, signoff on each, then
# the project's own checks of what signoff does not measure

OWN_CHECKS ?= $(BUILD)/checks
PORT_RESULTS ?= $(call results,rsc_port)
TOP_RESULTS ?= $(call results,rsc_top)

# flat timing: the top's netlist with the partition's under u_port0 to u_port3
FLAT_DIR = $(OWN_CHECKS)/flat
FLAT_SPEF ?= $(FLAT_DIR)/rsc_top_flat.spef
FLAT_RUNS = func-slow func-fast shift-slow shift-fast

# The partition's and the top's flow libraries of one corner, without the
# partition's timing model.
flat_liberty = $(filter-out %/rsc_port_slow.lib %/rsc_port_fast.lib,$(filter %.lib %.lib.gz,$(sort \
	$(shell $(call orfs,rsc_port) print-$(1)_LIB_FILES) \
	$(shell $(call orfs,rsc_top) print-$(1)_LIB_FILES))))

$(FLAT_SPEF): $(TOP_RESULTS)/6_final.spef $(PORT_RESULTS)/6_final.spef flow/checks/stitch_spef.py
	@mkdir -p $(@D)
	python3 flow/checks/stitch_spef.py $@ $(TOP_RESULTS)/6_final.spef \
		$(foreach copy,0 1 2 3,u_port$(copy)=$(PORT_RESULTS)/6_final.spef)

.PHONY: flat-timing $(FLAT_RUNS:%=flat-timing-%)
flat-timing:
	@status=0; for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory flat-timing-$$run || status=1; done; exit $$status

# flat_sta: mode, corner, flat SPEF, report folder
flat_sta = env RSC_MODE=$(1) RSC_CORNER=$(2) RSC_FLAT_SPEF=$(3) RSC_OUT=$(4) \
	RSC_TOP_RESULTS=$(TOP_RESULTS) RSC_PORT_RESULTS=$(PORT_RESULTS) \
	RSC_LIBERTY='$(call flat_liberty,$(if $(filter slow,$(2)),SLOW,FAST))' \
	sta -no_splash -exit flow/checks/flat_timing.tcl

$(FLAT_RUNS:%=flat-timing-%): flat-timing-%: $(FLAT_SPEF)
	@mkdir -p $(FLAT_DIR)
	$(call flat_sta,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_SPEF),$(FLAT_DIR)/$*) 2>&1 \
		| grep -v 'Warning 1212' | tee $(FLAT_DIR)/$*.log

# targets on each level's routed database
TARGETS_PARASITICS_rsc_port ?= $(PORT_RESULTS)/6_final.spef
TARGETS_PARASITICS_rsc_top ?= $(TOP_RESULTS)/6_final.spef
TARGETS_DATABASE_rsc_port ?= $(PORT_RESULTS)/6_final.odb
TARGETS_DATABASE_rsc_top ?= $(TOP_RESULTS)/6_final.odb

.PHONY: targets targets-rsc_port targets-rsc_top
targets:
	@status=0; for level in rsc_port rsc_top; do $(MAKE) --no-print-directory targets-$$level || status=1; done; \
		$(MAKE) --no-print-directory idle-power || status=1; exit $$status

targets-rsc_port targets-rsc_top: targets-%:
	@mkdir -p $(OWN_CHECKS)/targets_$*
	$(call orfs,$*) WORK_HOME=$(OWN_CHECKS)/targets_$* NUM_CORES=3 run RUN_SCRIPT=flow/checks/targets.tcl RUN_LOG_NAME_STEM=targets \
		RSC_DATABASE=$(TARGETS_DATABASE_$*) RSC_PARASITICS=$(TARGETS_PARASITICS_$*)

# idle power: activity from an RTL run of the top-level testbench, on the
# final netlists, of the partition alone and of the whole design
POWER_DIR = $(OWN_CHECKS)/power
POWER_WINDOWS = load idle_reset idle_traffic
POWER_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,LVT RVT SLVT, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_2*.lib*))) \
	$(foreach sram,fakeram_256x64 fakeregfile_64x64 fakeram7_2048x39,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)
power_sources = models/fakeram_256x64.sv models/fakeregfile_64x64.sv models/fakeram7_2048x39.sv tb/xcheck/ICGx1_ASAP7_75t_R.sv \
	rtl/rsc_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/port/*.sv rtl/top/*.sv)) \
	tb/rsc_tb_pkg.sv tb/rsc_tb_rx.sv tb/rsc_tb_host.sv tb/rsc_tb.sv flow/checks/power_window.sv

$(POWER_DIR)/obj/power_bench: $(power_sources)
	@mkdir -p $(POWER_DIR)
	verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD --top-module power_window --Mdir $(POWER_DIR)/obj -o power_bench -j 3 $(power_sources) \
		> $(POWER_DIR)/build.log 2>&1 || { tail -30 $(POWER_DIR)/build.log; exit 1; }

# The windows come from a first run of each test without a dump: the
# workload's measured stretch, and in the sleep run the last 2,000 quiet
# cycles after the bring-up and again after the sweeper has closed every
# batch, ahead of its core reset.
POWER_PERIOD_NS = 0.943
POWER_LOAD_CYCLES = 2000
POWER_IDLE_CYCLES = 2000
power_ns = $$(awk "BEGIN {printf \"%.3f\", $(1)}")
power_window = $(POWER_DIR)/obj/power_bench +test=$(1) +power_vcd=$(POWER_DIR)/$(2).vcd +power_from_ns=$(call power_ns,$(3)) \
	+power_to_ns=$(call power_ns,$(4)) > $(POWER_DIR)/$(2).log && grep -q '^POWER window' $(POWER_DIR)/$(2).log

$(POWER_DIR)/windows.done: $(POWER_DIR)/obj/power_bench
	$(POWER_DIR)/obj/power_bench +test=workload > $(POWER_DIR)/workload.log && $(POWER_DIR)/obj/power_bench +test=sleep > $(POWER_DIR)/sleep.log
	grep -q '^BENCH PASS' $(POWER_DIR)/workload.log && grep -q '^BENCH PASS' $(POWER_DIR)/sleep.log
	load=$$(awk '/^FIGURE load_start_ns/ {print $$3}' $(POWER_DIR)/workload.log); \
	awake=$$(awk '/^POWER first beat at/ {print $$5}' $(POWER_DIR)/sleep.log); \
	asleep=$$(awk '/^core reset while asleep at cycle/ {print $$7}' $(POWER_DIR)/sleep.log); \
	test -n "$$load" -a -n "$$awake" -a -n "$$asleep" || { echo "idle power: window markers missing from the bench logs"; exit 1; }; \
	$(call power_window,workload,load,$$load + 100 * $(POWER_PERIOD_NS),$$load + (100 + $(POWER_LOAD_CYCLES)) * $(POWER_PERIOD_NS)) && \
	$(call power_window,sleep,idle_reset,$$awake - ($(POWER_IDLE_CYCLES) + 10) * $(POWER_PERIOD_NS),$$awake - 10 * $(POWER_PERIOD_NS)) && \
	$(call power_window,sleep,idle_traffic,($$asleep - $(POWER_IDLE_CYCLES)) * $(POWER_PERIOD_NS),($$asleep - 10) * $(POWER_PERIOD_NS))
	touch $@

# idle_sta: design, netlists, parasitics, tables of the windows
idle_sta = env RSC_DESIGN=$(1) RSC_NETLISTS='$(2)' RSC_PARASITICS=$(3) RSC_OUT=$(POWER_DIR)/$(1) RSC_LIBERTY='$(POWER_LIBERTY)' \
	RSC_LOAD_ACTIVITY=$(4)load.activity RSC_IDLE_ACTIVITY='after_reset=$(4)idle_reset.activity after_traffic=$(4)idle_traffic.activity' \
	sta -no_splash -exit flow/checks/idle_power.tcl

.PHONY: idle-power idle-power-rsc_port idle-power-rsc_top
idle-power:
	@status=0; for level in rsc_port rsc_top; do $(MAKE) --no-print-directory idle-power-$$level || status=1; done; exit $$status

idle-power-rsc_port: $(POWER_DIR)/windows.done
	for window in $(POWER_WINDOWS); do \
		python3 flow/checks/vcd_activity.py $(POWER_DIR)/$$window.vcd power_window.bench.dut.u_port0 $(PORT_RESULTS)/6_final.v \
			$(POWER_DIR)/rsc_port_$$window.activity || exit 1; \
	done
	$(call idle_sta,rsc_port,$(PORT_RESULTS)/6_final.v,$(PORT_RESULTS)/6_final.spef,$(POWER_DIR)/rsc_port_) 2>&1 \
		| grep -v 'Warning 1212' | tee $(POWER_DIR)/rsc_port.log

# Each partition copy gets its own activity under its instance name.
idle-power-rsc_top: $(POWER_DIR)/windows.done $(FLAT_SPEF)
	for window in $(POWER_WINDOWS); do \
		python3 flow/checks/vcd_activity.py $(POWER_DIR)/$$window.vcd power_window.bench.dut $(TOP_RESULTS)/6_final.v \
			$(POWER_DIR)/rsc_top_$$window.activity || exit 1; \
		for copy in 0 1 2 3; do \
			python3 flow/checks/vcd_activity.py $(POWER_DIR)/$$window.vcd power_window.bench.dut.u_port$$copy $(PORT_RESULTS)/6_final.v \
				$(POWER_DIR)/copy.activity u_port$$copy && cat $(POWER_DIR)/copy.activity >> $(POWER_DIR)/rsc_top_$$window.activity || exit 1; \
		done; \
	done
	$(call idle_sta,rsc_top,$(PORT_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v,$(FLAT_SPEF),$(POWER_DIR)/rsc_top_) 2>&1 \
		| grep -v 'Warning 1212' | tee $(POWER_DIR)/rsc_top.log

# every sign-off step and the hand-off views, run to the end whatever fails,
# with the results listed
SIGNOFF_STEPS = eco-rsc_port eco-rsc_top correlation-rsc_port correlation-rsc_top signoff-rsc_port signoff-rsc_top \
	flat-timing targets-rsc_port targets-rsc_top idle-power-rsc_port idle-power-rsc_top xcheck scan-sim-rsc_port scan-sim-rsc_top \
	views-rsc_port views-rsc_top

# SIGNOFF_ARGS=--record writes the figures into runs/signoff.csv.
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-rsc_port signoff-rsc_top
signoff-rsc_port signoff-rsc_top: signoff-%:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$*.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$* | tee $(SIGNOFF_OUT)/$*.log
	tail -n 1 $(SIGNOFF_OUT)/$*.log | grep -q '^SIGNOFF PASS'

signoff:
	@mkdir -p $(OWN_CHECKS)
	@rm -f $(OWN_CHECKS)/signoff.txt
	@for step in $(SIGNOFF_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; fi; \
		echo "$$verdict  $$step" >> $(OWN_CHECKS)/signoff.txt; \
	done
	@echo "make signoff:"; cat $(OWN_CHECKS)/signoff.txt
	@! grep -q '^FAIL' $(OWN_CHECKS)/signoff.txt

# Each own check must fail on a bad input, and for the reason expected.
SELFTEST_DIR = $(OWN_CHECKS)/selftest

.PHONY: checks-selftest
checks-selftest: $(FLAT_SPEF)
	@mkdir -p $(SELFTEST_DIR)
	sed '0,/^\*END/{/^\*END/d}' $(PORT_RESULTS)/6_final.spef > $(SELFTEST_DIR)/unterminated.spef
	awk '/^\*D_NET/ {inside = 1; block = ""; keep = 1} \
		inside {block = block $$0 "\n"; if ($$0 ~ /^\*I u_port0\// && !dropped) keep = 0; if ($$0 ~ /^\*P /) keep = 1; \
			if ($$0 ~ /^\*END/) {if (keep) printf "%s", block; else dropped = 1; inside = 0}; next} \
		{print}' $(FLAT_SPEF) > $(SELFTEST_DIR)/dropped.spef
	cp $(basename $(FLAT_SPEF))_ports.spef $(SELFTEST_DIR)/dropped_ports.spef
	@status=0; \
	must_fail() { \
		name=$$1; text=$$2; shift 2; \
		if "$$@" > $(SELFTEST_DIR)/$$name.log 2>&1; then echo "FAIL  selftest $$name: passed on a bad input"; status=1; \
		elif grep -q "$$text" $(SELFTEST_DIR)/$$name.log; then echo "PASS  selftest $$name: failed with '$$text'"; \
		else echo "FAIL  selftest $$name: failed without '$$text'"; tail -n 5 $(SELFTEST_DIR)/$$name.log; status=1; fi; \
	}; \
	must_fail stitch_unterminated "has no \*END" python3 flow/checks/stitch_spef.py $(SELFTEST_DIR)/stitched.spef \
		$(TOP_RESULTS)/6_final.spef u_port0=$(SELFTEST_DIR)/unterminated.spef; \
	must_fail flat_missing_spef "is missing" $(call flat_sta,func,slow,$(SELFTEST_DIR)/missing.spef,$(SELFTEST_DIR)/flat_missing); \
	must_fail flat_dropped_net "FAIL  flat func slow: parasitics missing" $(call flat_sta,func,slow,$(SELFTEST_DIR)/dropped.spef,$(SELFTEST_DIR)/flat_dropped); \
	must_fail targets_gating "FAIL  rsc_port flops behind clock gates" \
		env RSC_LIMIT_GATED_PCT=100 $(MAKE) --no-print-directory targets-rsc_port OWN_CHECKS=$(SELFTEST_DIR); \
	must_fail activity_scope "matches" python3 flow/checks/vcd_activity.py $(POWER_DIR)/idle_reset.vcd power_window.bench.dut.u_port9 \
		$(PORT_RESULTS)/6_final.v $(SELFTEST_DIR)/scope.activity; \
	must_fail idle_limit "FAIL  rsc_port idle standard-cell power" \
		env RSC_LIMIT_IDLE_PCT=0.1 $(call idle_sta,rsc_port,$(PORT_RESULTS)/6_final.v,$(PORT_RESULTS)/6_final.spef,$(POWER_DIR)/rsc_port_); \
	exit $$status
