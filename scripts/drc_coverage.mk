# Die windows covered by the sign-off drc draws
#
#   make drc-coverage DRC_COVERAGE_RUNS="default=DIR/drc seed1=DIR1/drc ..."
#
# Each entry of DRC_COVERAGE_RUNS is the drc folder of one sign-off run, in
# the order of the draws, with an optional label before an equals sign.

DRC_COVERAGE_DEF ?= $(BUILD)/eco/op15_slow_path/final/$(DESIGN).def
DRC_COVERAGE_RUNS ?= $(BUILD)/signoff/$(DESIGN)_eco1/drc

.PHONY: drc-coverage
drc-coverage:
	python3 scripts/drc_coverage.py --def $(DRC_COVERAGE_DEF) $(addprefix --drc ,$(DRC_COVERAGE_RUNS))
