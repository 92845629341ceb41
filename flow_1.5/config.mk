# Layout configuration of qpx_engine release 1.5, the 1 GHz grade: release
# 1.2's flow on the patched RTL of grade_1ghz, in release 1.4's outline

include $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))/../flow_1.2/config.mk

# Constraints
# The 1 GHz constraints, generated from the 850 MHz ones
export SDC_FILE = $(PROJECT_DIR)/constraints/qpx_engine_1ghz.func.sdc

# Clock tree
# Release 1.2's set-up. Its payload-gate hook now finds no free-running
# payload flop, since the RTL gates them (grade_1ghz, payload gates), and
# adds no gate.
