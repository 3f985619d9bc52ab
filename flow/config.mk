# Layout flow settings for isp_top, by stage

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = isp_top
export DESIGN_NICKNAME = isp_top
export PLATFORM = asap7

# Netlist and constraints
# The netlist comes from the project's own synthesis step (SYNTH_NETLIST).
export VERILOG_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# scan_en and scan_mode stay free in the flow's SDC, so that repair sees the
# shift paths as well; the sign-off modes hold them by case analysis.
export TEST_INPUTS_FREE = 1

# Libraries: all three Vt flavours at the slow corner, plus the SRAM views
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Timing is repaired at SS and FF together, since setup binds at SS and hold
# at FF. The SRAMs have one typical view, which goes into both corners; the
# SDC derates it by 10% either way.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 0.054
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60

# Clock tree
# Timing repair waits for the tree, because the port delays count from the
# mean clock arrival, which the SDC can place only once the tree stands. The
# SDC path is passed on under a name of our own, since the flow clears
# SDC_FILE before this stage.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)
# Hold is repaired with 10 ps in hand, part of which routing takes back.
export HOLD_SLACK_MARGIN = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_prepare.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_prepare.tcl
