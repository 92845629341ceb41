# Layout configuration of qpx_engine release 1.6: release 1.5's flow with one
# 256x256 memory per context bank, in release 1.5's outline and pins

include $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))/../flow_1.5/config.mk

QPX_R16_DIR := $(PROJECT_DIR)/flow_1.6

# Context memory
# Both halves of a pair share one word of fakeram7_256x256. Its only view is
# typical, as the 256x128's was, and the grade derates it at both corners.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
MEMORY_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# Power grid
# Release 1.0's grid, with its memory grid over the new macro
export PDN_TCL = $(QPX_R16_DIR)/pdn.tcl

# Placement
# The port flops of each link go into a strip along its edge (specification,
# Release 1.6, port flops).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(QPX_R16_DIR)/link_regions.tcl

# Repair on the routed database
# Release 1.2's repair, after which the port-flop strips rejoin their link
# regions for release 1.3's spare stage
export PRE_FILLCELL_TCL = $(QPX_R16_DIR)/eco.tcl
