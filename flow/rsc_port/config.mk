# rsc_port flow settings, read by the ORFS Makefile from the project root

export DESIGN_NAME = rsc_port
export DESIGN_NICKNAME = rsc_port
export PLATFORM = asap7

# design
export VERILOG_FILES = rtl/rsc_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/port/*.sv))
export SDC_FILE = constraints/rsc_port.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# kit: LVT first, so flops, ties and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(KIT_DIR)/rc_M6.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(RSC_FLOW_DIR)/common/synth.tcl
export RSC_CLOCK_GATE_MIN_FLOPS = 4
export POST_SYNTH_TCL = $(RSC_FLOW_DIR)/common/count_cells.tcl

# floorplan, scan flops, macros, grid
export RSC_UTILIZATION = 54
export RSC_ASPECT = 1.2
export RSC_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(RSC_FLOW_DIR)/rsc_port/floorplan.tcl

# core size and pins of the partition that the top was laid out with
export RSC_CORE_SIZE = 149.688 124.740
export FOOTPRINT_TCL = $(wildcard $(RSC_FLOW_DIR)/rsc_port/pin_positions.tcl)
export POST_FLOORPLAN_TCL = $(RSC_FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RSC_FLOW_DIR)/rsc_port/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(RSC_FLOW_DIR)/rsc_port/pdn.tcl
export POST_PDN_TCL = $(RSC_FLOW_DIR)/common/check_supplies.tcl

# placement
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RSC_FLOW_DIR)/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(RSC_FLOW_DIR)/common/connect_supplies.tcl
export PRE_IO_PLACEMENT_TCL = $(RSC_FLOW_DIR)/rsc_port/pins.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export POST_RESIZE_TCL = $(RSC_FLOW_DIR)/rsc_port/place_repair.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# clock tree, then repair against it at both corners
export CTS_BUF_LIST = $(KIT_CLOCK_BUFFERS)
export PRE_CTS_TCL = $(RSC_FLOW_DIR)/common/detach_sram_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RSC_FLOW_DIR)/common/cts_repair.tcl
export RSC_FLOW_SDC = constraints/rsc_port.flow.sdc

# Hold is repaired 15 ps past zero: the top's flat timing reads hold inside
# the partition 4 to 6 ps worse, and extraction moves it a few ps more.
export HOLD_SLACK_MARGIN = 15

# global route and antennas
export POST_GLOBAL_ROUTE_TCL = $(RSC_FLOW_DIR)/common/report_corners.tcl

# detailed route and fill: plain fillers, since decaps placed after routing
# can break spacing to the wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# final report and GDS
export POST_FINAL_REPORT_TCL = $(RSC_FLOW_DIR)/common/final_timing.tcl
