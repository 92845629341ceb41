# Reset checks of the release 1.9 testbench
#
#   make reset-ports-850          every check fails on release 1.4's RTL and passes on release 1.9's
#
# Each RTL copy is run with release 1.9's testbench at 850 MHz: release 1.4's
# RTL, release 1.4's RTL with one of the two RTL patches, and release 1.9's
# RTL with one patch from reset_ports/bad_rtl/. The messages and the rules
# are those of reset_ports/bench.mk.

release_1.9_design = $(R19_SOURCE)/design.json
release_1.9_options :=
$(foreach copy,release_1.4 core_1.4 register_1.4,$(eval $(copy)_base := $(R14_SOURCE)) \
  $(eval $(copy)_template := $(R19_SOURCE)/design.json) $(eval $(copy)_options :=))
release_1.4_patches :=
core_1.4_patches := reset_ports/reg_port_reset.patch
register_1.4_patches := reset_ports_850/input_ready_reset.patch

$(foreach bad,$(RESET_PORTS_BAD),$(eval $(bad)_1.9_base := $(R19_SOURCE)) \
  $(eval $(bad)_1.9_patches := reset_ports/bad_rtl/$(bad).patch) \
  $(eval $(bad)_1.9_template := $(R19_SOURCE)/design.json) $(eval $(bad)_1.9_options :=))

# The runs of release 1.8's checks, each on the matching copy: release 1.4's
# RTL fails both reset sweeps, each RTL patch alone passes the sweep of its
# own port and leaves the other failing, and each bad copy fails one check.
reset_850_copy = $(if $(filter %_1.7,$1),$(patsubst %_1.7,%_1.4,$1),$(if $(filter release_1.8,$1),release_1.9,$1_1.9))
reset_850_entry = $(subst $(space),/,$(call reset_850_copy,$(call reset_ports_copy,$1)) $(wordlist 2,3,$(subst /, ,$1)))
RESET_850_FAILS := $(foreach entry,$(RESET_PORTS_FAILS),$(call reset_850_entry,$(entry)))
RESET_850_PASSES := $(foreach entry,$(RESET_PORTS_PASSES),$(call reset_850_entry,$(entry)))

.PHONY: reset-ports-850
reset-ports-850: $(addprefix reset-ports-pass-,$(call reset_ports_name,$(RESET_850_PASSES))) \
  $(addprefix reset-ports-fail-,$(call reset_ports_name,$(RESET_850_FAILS)))
	@echo "reset checks at 850 MHz: $(words $(RESET_850_PASSES)) runs passed and $(words $(RESET_850_FAILS)) failed as expected"

$(call reset_ports_rules,$(RESET_850_FAILS),$(RESET_850_PASSES))
