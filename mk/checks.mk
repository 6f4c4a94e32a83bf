# Project checks that signoff does not make: no unknown control output
# after reset, and a scan shift through every chain of the partition and
# of the top

CHECKS = $(BUILD)/checks

# four-state reset check, on the RTL or on a copy given as XCHECK_RTL
XCHECK_RTL ?= rtl
XCHECK = $(CHECKS)/xcheck
xcheck_sources = $(XCHECK_RTL)/rsc_pkg.sv \
	$(sort $(wildcard $(XCHECK_RTL)/lib/*.sv $(XCHECK_RTL)/port/*.sv $(XCHECK_RTL)/top/*.sv)) \
	$(sort $(wildcard models/*.sv tb/xcheck/*.sv))

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK)
	iverilog -g2012 -s rsc_xcheck_tb -o $(XCHECK)/xcheck.vvp $(xcheck_sources) > $(XCHECK)/compile.log 2>&1 \
		|| { cat $(XCHECK)/compile.log; exit 1; }
	timeout 300 vvp -n $(XCHECK)/xcheck.vvp | tee $(XCHECK)/xcheck.log
	grep -q '^PASS xcheck' $(XCHECK)/xcheck.log

# scan shift on the routed partition, or on the placed one until it is
# routed; SCAN_NETLIST can name an edited copy of the netlist
SCAN_SIM = $(CHECKS)/scan_rsc_port
SCAN_DATABASE = $(firstword $(wildcard $(call results,rsc_port)/6_final.odb) $(call results,rsc_port)/3_place.odb)
SCAN_NETLIST ?= $(SCAN_SIM)/rsc_port.v
SCAN_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,LVT RVT SLVT, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_*.lib*)))

# Cell models come from Liberty. Clock gates have no function there, so
# each clock gate in the netlist gets the four-state model of the reset
# check under its own name.
.PHONY: scan-sim-rsc_port
scan-sim-rsc_port:
	@mkdir -p $(SCAN_SIM)
	@test $(words $(SCAN_LIBERTY)) -eq 15 || { echo "scan-sim: $(words $(SCAN_LIBERTY)) of 15 Liberty files in $(FLOW_HOME)"; exit 1; }
	RSC_DATABASE=$(SCAN_DATABASE) RSC_CHAINS=$(SCAN_SIM)/chains.txt RSC_NETLIST=$(SCAN_SIM)/rsc_port.v \
		openroad -exit -no_init -no_splash -threads 1 tests/scan/scan_netlist.tcl | tee $(SCAN_SIM)/netlist.log
	@echo "yosys: cell models from $(words $(SCAN_LIBERTY)) Liberty files"
	@yosys -q -l $(SCAN_SIM)/cells.log -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(SCAN_SIM)/cells.v'
	@rm -f $(SCAN_SIM)/gate_*.sv
	@for gate in $$(grep -o '^ *ICGx[0-9]*_ASAP7_75t_[A-Z]*' $(SCAN_NETLIST) | sort -u); do \
		sed "s/ICGx1_ASAP7_75t_R/$$gate/" tb/xcheck/ICGx1_ASAP7_75t_R.sv > $(SCAN_SIM)/gate_$$gate.sv; \
	done
	iverilog -g2012 -s scan_shift_tb -o $(SCAN_SIM)/shift.vvp tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(SCAN_SIM)/cells.v \
		$(SCAN_SIM)/gate_*.sv models/fakeram_256x64.sv models/fakeregfile_64x64.sv > $(SCAN_SIM)/compile.log 2>&1 \
		|| { cat $(SCAN_SIM)/compile.log; exit 1; }
	timeout 600 vvp -n $(SCAN_SIM)/shift.vvp +chains=$(SCAN_SIM)/chains.txt | tee $(SCAN_SIM)/shift.log
	grep -q '^PASS scan shift' $(SCAN_SIM)/shift.log

# Scan shift on the routed top, with each partition as a scan model, since
# its own chains are shifted by scan-sim-rsc_port. SCAN_TOP_NETLIST can
# name an edited copy of the netlist.
SCAN_TOP_SIM = $(CHECKS)/scan_rsc_top
SCAN_TOP_DATABASE = $(call results,rsc_top)/6_final.odb
SCAN_TOP_NETLIST ?= $(SCAN_TOP_SIM)/rsc_top.v

.PHONY: scan-sim-rsc_top
scan-sim-rsc_top:
	@mkdir -p $(SCAN_TOP_SIM)
	@test $(words $(SCAN_LIBERTY)) -eq 15 || { echo "scan-sim: $(words $(SCAN_LIBERTY)) of 15 Liberty files in $(FLOW_HOME)"; exit 1; }
	RSC_DATABASE=$(SCAN_TOP_DATABASE) RSC_CHAINS=$(SCAN_TOP_SIM)/chains.txt RSC_NETLIST=$(SCAN_TOP_SIM)/rsc_top.v \
		openroad -exit -no_init -no_splash -threads 1 tests/scan/scan_netlist_top.tcl | tee $(SCAN_TOP_SIM)/netlist.log
	@echo "yosys: cell models from $(words $(SCAN_LIBERTY)) Liberty files"
	@yosys -q -l $(SCAN_TOP_SIM)/cells.log -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(SCAN_TOP_SIM)/cells.v'
	@rm -f $(SCAN_TOP_SIM)/gate_*.sv
	@for gate in $$(grep -o '^ *ICGx[0-9]*_ASAP7_75t_[A-Z]*' $(SCAN_TOP_NETLIST) | sort -u); do \
		sed "s/ICGx1_ASAP7_75t_R/$$gate/" tb/xcheck/ICGx1_ASAP7_75t_R.sv > $(SCAN_TOP_SIM)/gate_$$gate.sv; \
	done
	iverilog -g2012 -s scan_shift_top_tb -o $(SCAN_TOP_SIM)/shift.vvp tests/scan/scan_shift_top_tb.sv $(SCAN_TOP_NETLIST) \
		tests/scan/rsc_port_scan_model.sv $(SCAN_TOP_SIM)/cells.v $(SCAN_TOP_SIM)/gate_*.sv \
		models/fakeram_256x64.sv models/fakeram7_2048x39.sv > $(SCAN_TOP_SIM)/compile.log 2>&1 \
		|| { cat $(SCAN_TOP_SIM)/compile.log; exit 1; }
	timeout 900 vvp -n $(SCAN_TOP_SIM)/shift.vvp +chains=$(SCAN_TOP_SIM)/chains.txt | tee $(SCAN_TOP_SIM)/shift.log
	grep -q '^PASS scan shift' $(SCAN_TOP_SIM)/shift.log
