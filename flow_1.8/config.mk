# Layout configuration of qpx_engine release 1.8: release 1.7's flow

include $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))/../flow_1.7/config.mk
