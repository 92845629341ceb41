# Release 1.9: release 1.4's function, memories and grade with ports that
# take no transfer while the logic behind them is in reset
#
#   make release-1.9             the release's layout to GDS with release 1.3's spares
#   make reset-ports-850         the reset tests fail on release 1.4's RTL and pass on release 1.9's
#
# The release's own make runs release 1.2's make in a build folder of its own,
# as release 1.5's does.

R19_DIR := $(BUILD)/release_1.9
R19_THREADS := 7
R19_SIGNOFF_CONFIG := signoff/$(DESIGN)_r19.toml

# Patched copy
# Release 1.4's copy with release 1.8's register-port patch, the input-ready
# patch written for release 1.4's slice, and release 1.8's testbench patches.
R19_SOURCE := $(R19_DIR)/source
R19_RTL_PATCHES := reset_ports/reg_port_reset.patch reset_ports_850/input_ready_reset.patch
R19_PATCHES := $(R19_RTL_PATCHES) $(R18_TB_PATCHES)
R19_RTL_FILES = $(addprefix $(R19_SOURCE)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: release-1.9-source release-1.9-rtl release-1.9-bench
release-1.9-source: $(R19_SOURCE)/design.json

$(R19_DIR)/stamps/source: FORCE $(R14_SOURCE)/design.json
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(R14_SOURCE)/design.json $(R14_RTL_FILES) $(R14_SOURCE)/tb/qpx_tb.sv $(R19_PATCHES)

$(R19_SOURCE)/design.json: $(R19_DIR)/stamps/source
	rm -rf $(R19_SOURCE)
	mkdir -p $(R19_SOURCE)
	cp -r $(R14_SOURCE)/rtl $(R14_SOURCE)/tb $(R14_SOURCE)/design.json $(R19_SOURCE)/
	for patch in $(R19_PATCHES); do patch -p1 -s -F 0 -d $(R19_SOURCE) < $$patch || exit 1; done
	sed -i -e 's|"$(R14_SOURCE)/|"$(R19_SOURCE)/|' $@
	! grep -q '"$(R14_SOURCE)/' $@
	test "$$(grep -c '"fakeram_256x128"' $@)" = 1

$(R19_RTL_FILES): $(R19_SOURCE)/design.json ;

release-1.9-rtl: $(R19_SOURCE)/design.json
	signoff run $(R19_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/r19_rtl

release-1.9-bench: $(R19_SOURCE)/design.json
	$(MAKE) --no-print-directory -f tools/bench.mk bench BENCH_DESIGN=$(R19_SOURCE)/design.json \
	  BENCH_BUILD=$(BUILD)/bench_1.9

# The reset checks of the testbench patches, on release 1.4's RTL, on each
# RTL patch alone and on bad copies
include reset_ports_850/bench.mk

# Layout
# Release 1.2's make, hooks and settings in release 1.4's outline, which
# release 1.5's floorplan holds. The routed and filled layout goes to routed/,
# and release 1.3's spare stage runs on it; its results are the release's
# final/.
R19_MAKE = $(R12_MAKE) BUILD=$(R19_DIR) THREADS=$(R19_THREADS) RTL_FILES="$(R19_RTL_FILES)" \
  SIGNOFF_CONFIG=$(R19_SIGNOFF_CONFIG) FLOORPLAN_SCRIPT=flow_1.5/floorplan.tcl \
  FLOW_HOOKS="$(FLOW_HOOKS) flow_1.2/scan_swap.tcl flow_1.5/floorplan.tcl" \
  FINAL_DIR=$(R19_DIR)/routed R13_DIR=$(abspath $(R19_DIR)) R13_INNER=1
R19_FLOW_RESULTS = $(abspath $(R19_DIR))/flow/results/asap7/$(DESIGN)

.PHONY: release-1.9 release-1.9-place release-1.9-equivalence release-1.9-reports handoff-1.9 picture-1.9
release-1.9-place: $(R19_SOURCE)/design.json
	$(R19_MAKE) place timing

release-1.9: $(R19_SOURCE)/design.json
	$(R19_MAKE) release-1.3-layout

# Proofs of the synthesized, placed and final netlists against the patched RTL
release-1.9-equivalence: release-1.9
	$(R19_MAKE) equivalence release-1.3-proof
