# Layout configuration of qpx_engine for OpenROAD-flow-scripts

export PLATFORM = asap7
export DESIGN_NAME = qpx_engine
export DESIGN_NICKNAME = qpx_engine

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Sources and constraints
export VERILOG_FILES = $(PROJECT_DIR)/rtl/qpx_pkg.sv \
  $(filter-out %/qpx_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/qpx_engine.func.sdc

# Cells
# LVT comes first, since the first flavour gives the tap, tie, fill and hold
# buffer cells.
export ASAP7_USE_VT = LVT SLVT RVT

# Context memory, with its single typical view at both corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MEMORY_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIB)
export CORNER = WC

# Floorplan
export FLOORPLAN_DEF = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/2_0_floorplan.def
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.65
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/link_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree
# Timing repair waits for the constraints to be read again with the tree in
# place, which moves the port budgets to the mean clock arrival.
export CTS_ARGS = -max_skew 30 -max_slew 60 -buf_list "BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" -root_buf BUFx24_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export QPX_FUNC_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_check.tcl

# ECO and filler cells
# The ECO script runs on the routed database ahead of the filler cells and
# aims at the margins of the repairs before it.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ECO_PORT_BUFFER = BUFx2_ASAP7_75t_SL

# Reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/supply_rc.tcl

# The generated grade gives the clock layers. It may be missing only while the
# top-level Makefile reads the flow's variables, which the grade is made from.
-include $(or $(QPX_GRADE_MK),$(PROJECT_DIR)/build/grade/grade.mk)
