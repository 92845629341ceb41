# Layout configuration of qpx_engine release 1.5, the 1 GHz grade: release
# 1.2's flow on the patched RTL of grade_1ghz, in release 1.4's outline

include $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))/../flow_1.2/config.mk

export QPX_GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Constraints
# The 1 GHz constraints, generated from the 850 MHz ones
export SDC_FILE = $(PROJECT_DIR)/constraints/qpx_engine_1ghz.func.sdc

# Clock tree
# The ingress payload gates come from the RTL (grade_1ghz, payload gates),
# so the tree set-up leaves out release 1.2's hook that made them.
export PRE_CTS_TCL = $(QPX_GRADE_DIR)/cts.tcl
