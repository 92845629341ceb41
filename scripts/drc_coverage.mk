# Die windows covered by the sign-off drc draws
#
#   make drc-coverage DRC_COVERAGE_RUNS="default=DIR/drc seed1=DIR1/drc ..."
#
# Each entry of DRC_COVERAGE_RUNS is the drc folder of one sign-off run, in
# the order of the draws, with an optional label before an equals sign.
# DRC_COVERAGE_EARLIER names an earlier listing of the same die whose draws
# come first, for draws whose folders were not kept.

DRC_COVERAGE_DEF ?= $(BUILD)/eco/op15_slow_path/final/$(DESIGN).def
DRC_COVERAGE_RUNS ?= $(BUILD)/signoff/$(DESIGN)_eco1/drc

.PHONY: drc-coverage
drc-coverage:
	python3 scripts/drc_coverage.py --def $(DRC_COVERAGE_DEF) $(addprefix --earlier ,$(DRC_COVERAGE_EARLIER)) \
	  $(addprefix --drc ,$(DRC_COVERAGE_RUNS))

# The earlier listing is refused when its die differs or a line is not
# understood: each bad copy must give the script's FAILED line.
#
#   make drc-coverage-earlier-fails DRC_COVERAGE_DEF=... DRC_EARLIER=runs/drc_coverage_1.7.txt
DRC_EARLIER ?= runs/drc_coverage_1.7.txt
DRC_EARLIER_WORK = $(BUILD)/drc_coverage_earlier

.PHONY: drc-coverage-earlier-fails
drc-coverage-earlier-fails:
	mkdir -p $(DRC_EARLIER_WORK)
	sed '0,/^die /s/^die [0-9.]*/die 1.0/' $(DRC_EARLIER) > $(DRC_EARLIER_WORK)/other_die.txt
	sed '0,/^window /s/^window \([0-9]*\),\([0-9]*\) at/window \1;\2 at/' $(DRC_EARLIER) > $(DRC_EARLIER_WORK)/bad_line.txt
	grep -v ' windows drawn, ' $(DRC_EARLIER) > $(DRC_EARLIER_WORK)/no_total.txt
	set -e; for bad in other_die bad_line no_total; do \
	  if python3 scripts/drc_coverage.py --def $(DRC_COVERAGE_DEF) --earlier $(DRC_EARLIER_WORK)/$$bad.txt \
	       --drc $(firstword $(DRC_COVERAGE_RUNS)) > $(DRC_EARLIER_WORK)/$$bad.out; then \
	    echo "FAIL: $$bad.txt was accepted"; exit 1; fi; \
	  grep -q '^earlier listing: FAILED: ' $(DRC_EARLIER_WORK)/$$bad.out \
	    || { echo "FAIL: $$bad.txt did not give the FAILED line"; cat $(DRC_EARLIER_WORK)/$$bad.out; exit 1; }; \
	  echo "PASS: $$bad.txt refused: $$(grep -m1 FAILED $(DRC_EARLIER_WORK)/$$bad.out)"; \
	done
