PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HOOK_DIR := $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = kahala_demap
export DESIGN_NICKNAME = kahala_demap
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS = 1

# sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
export TEST_PINS = free

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
# Synthesis maps at the slow corner; placement, tree and routing repair at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# Adders are left to ABC and LVT is named first, so registers and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(HOOK_DIR)/synth.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(HOOK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(HOOK_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(HOOK_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(HOOK_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/supplies.tcl
export POST_RESIZE_TCL = $(HOOK_DIR)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(HOOK_DIR)/place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(HOOK_DIR)/clock_tree.tcl
# The tree is built on the clock nets that the pre-tree hook leaves, down to the clock pins of
# the gates, each of which drives its registers directly (run r06).
export CTS_ARGS = -clk_nets {clk_core_root clk_core_south apb_pclk} -sink_clustering_enable -sink_clustering_size 16 \
	-sink_clustering_max_diameter 30 -macro_clustering_size 8 -macro_clustering_max_diameter 25 \
	-repair_clock_nets -root_buf BUFx24_ASAP7_75t_SL \
	-buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOK_DIR)/cts_repair.tcl
export CLOCK_BALANCE_TCL = $(HOOK_DIR)/clock_balance.tcl
export SCAN_ORDER_TCL = $(HOOK_DIR)/scan_order.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/global_route.tcl
# The stock repair after global routing is replaced by the hook, which leaves hold out.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/grt_repair.tcl

# final
export PRE_FINAL_REPORT_TCL = $(HOOK_DIR)/final_report.tcl
