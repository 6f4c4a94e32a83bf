# rsc_top flow settings, read by the ORFS Makefile from the project root

export DESIGN_NAME = rsc_top
export DESIGN_NICKNAME = rsc_top
export PLATFORM = asap7

# design: the partition comes from its abstract, and the two-port SRAM
# wrapper serves only the partition
export VERILOG_FILES = rtl/rsc_pkg.sv $(sort $(filter-out %/rsc_sram_2p_64x64.sv,$(wildcard rtl/lib/*.sv))) $(sort $(wildcard rtl/top/*.sv))
export SDC_FILE = constraints/rsc_top.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(RSC_ABSTRACT_DIR)/rsc_port.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(RSC_ABSTRACT_DIR)/rsc_port_slow.lib
export ADDITIONAL_GDS = $(RSC_PORT_GDS)
export GDS_ALLOW_EMPTY = fake.*

# kit: LVT first, so flops, ties and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(RSC_ABSTRACT_DIR)/rsc_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(RSC_ABSTRACT_DIR)/rsc_port_fast.lib
export LAYER_PARASITICS_FILE = $(KIT_DIR)/rc_M7.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(RSC_FLOW_DIR)/common/synth.tcl
export RSC_CLOCK_GATE_MIN_FLOPS = 4
export POST_SYNTH_TCL = $(RSC_FLOW_DIR)/common/count_cells.tcl

# floorplan, scan flops, macros, grid
export RSC_CORE_MARGIN = 1.08
export RSC_CHANNEL = 8.0
export RSC_SOUTH_ROWS = 4
export PRE_FLOORPLAN_TCL = $(RSC_FLOW_DIR)/rsc_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(RSC_FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RSC_FLOW_DIR)/rsc_top/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 1.0 1.0
export PDN_TCL = $(RSC_FLOW_DIR)/rsc_top/pdn.tcl
export POST_PDN_TCL = $(RSC_FLOW_DIR)/rsc_top/rail_feeds.tcl

# placement: west-edge pins on M6, which passes over the link SRAM
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan ports 0 to 19 belong to the partitions. The top's own flops form
# two clk chains and one ring_clk chain.
export RSC_SCAN_CHAINS = clk {20 21} ring_clk {22}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RSC_FLOW_DIR)/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(RSC_FLOW_DIR)/rsc_top/detours.tcl
export PRE_IO_PLACEMENT_TCL = $(RSC_FLOW_DIR)/rsc_top/pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export POST_RESIZE_TCL = $(RSC_FLOW_DIR)/common/place_repair.tcl
export TNS_END_PERCENT = 100
# Routed, 122 pins came out over the 320 ps slew limit, up to 440 ps at the
# detour buffers' inputs, where global route had left 32 to repair (run
# 015), so repair aims 30% below the limit.
export SLEW_MARGIN = 30
export SKIP_REPORT_METRICS = 1

# clock tree, then repair against it at both corners
export CTS_BUF_LIST = $(KIT_CLOCK_BUFFERS)
export PRE_CTS_TCL = $(RSC_FLOW_DIR)/rsc_top/detach_sram_clocks.tcl
export RSC_GATE_MAX_SINKS = 96
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RSC_FLOW_DIR)/rsc_top/cts_balance.tcl
export RSC_FLOW_SDC = constraints/rsc_top.flow.sdc
# Hold at FF lost 25 ps from global route to the routed database (run 018:
# +5.6 to -19.1 ps), which the routed top's timing ECO repairs. A margin of
# 25 ps here took 10,382 hold buffers in a trial tree step and still left
# -55 ps (run 019).
export HOLD_SLACK_MARGIN = 10

# global route: the partitions' clock pins balanced again on its parasitics
# before its repair
export PRE_GLOBAL_ROUTE_TCL = $(RSC_FLOW_DIR)/rsc_top/grt_balance.tcl
export POST_GLOBAL_ROUTE_TCL = $(RSC_FLOW_DIR)/common/report_corners.tcl

# detailed route and fill: plain fillers, since decaps placed after routing
# can break spacing to the wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# final report and GDS
export PRE_FINAL_REPORT_TCL = $(RSC_FLOW_DIR)/rsc_top/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(RSC_FLOW_DIR)/common/final_timing.tcl
