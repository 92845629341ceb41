# Layout configuration of the release 1.5 trial: release 1.4's function at
# 1.000 ns with release 1.2's flow as it is, to measure the paths before the
# plan (specification, Release 1.5). Only the constraints differ.

include $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))/../flow_1.2/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/qpx_engine_1ghz.func.sdc
