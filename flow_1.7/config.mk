# Layout configuration of qpx_engine release 1.7: release 1.6's flow in a
# landscape site

include $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))/../flow_1.6/config.mk
