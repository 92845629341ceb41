# Reset checks of the release 1.8 testbench
#
#   make reset-ports              every check fails on release 1.7's RTL and passes on release 1.8's
#   make reset-ports-pass         the runs that must pass
#   make reset-ports-fail         the runs that must fail, each with its own message
#
# Each RTL copy is run with release 1.8's testbench: release 1.7's RTL, release
# 1.7's RTL with one of the two RTL patches, and release 1.8's RTL with one
# patch from reset_ports/bad_rtl/.

RESET_PORTS_BUILD ?= $(BUILD)/reset_ports

# RTL copies, each a source folder whose RTL is copied, the patches put on
# it, the design description whose testbench runs on it and the bench's
# options. A copy without a description takes release 1.8's, and one without
# options runs at 1 GHz with the 256x256 model.
release_1.8_design = $(R18_SOURCE)/design.json
release_1.7_base := $(R17_SOURCE)
release_1.7_patches :=
core_1.7_base := $(R17_SOURCE)
core_1.7_patches := reset_ports/reg_port_reset.patch
register_1.7_base := $(R17_SOURCE)
register_1.7_patches := reset_ports/input_ready_reset.patch

RESET_PORTS_BAD := scan_out_high register_sync_late stage_read_swapped ack_twice reads_unanswered ack_in_reset \
  valid_kept
$(foreach bad,$(RESET_PORTS_BAD),$(eval $(bad)_base := $(R18_SOURCE)) \
  $(eval $(bad)_patches := reset_ports/bad_rtl/$(bad).patch))

# Messages
first_read_message := before reg_ack of a read raised in the first cycle after a register-port reset
held_read_message := before reg_ack of a read held through a register-port reset
stage_write_message := after a write seen only during the register-port reset
rdata_outside_message := outside an acknowledge
ready_at_reset_message := ready at the edge at which the core reset reaches the logic
scan_out_message := scan_out is ffff
late_ack_message := read held through a register-port reset acknowledged 5 edges after the rise
wrong_data_message := read held through a register-port reset gives
long_ack_message := reg_ack high for two cycles for a read held through a register-port reset
no_ack_message := no reg_ack for a read held through a register-port reset
write_ack_message := STAGE write during the register-port reset acknowledged
no_edge_message := no stalled output showed the edge at which the core reset reaches the logic

# Runs that must fail, as copy/run/message, and runs that must pass, as
# copy/run. Release 1.7 fails both reset sweeps, and each RTL patch alone
# passes the sweep of its own port and leaves the other failing.
RESET_PORTS_FAILS := \
  release_1.7/reg_reset_sweep/first_read release_1.7/reg_reset_sweep/held_read \
  release_1.7/reg_reset_sweep/stage_write release_1.7/core_reset_sweep/ready_at_reset \
  release_1.7/resets/rdata_outside \
  register_1.7/reg_reset_sweep/first_read register_1.7/reg_reset_sweep/held_read \
  register_1.7/reg_reset_sweep/stage_write register_1.7/resets/rdata_outside \
  core_1.7/core_reset_sweep/ready_at_reset \
  scan_out_high/reserved_opcode/scan_out register_sync_late/reg_reset_sweep/late_ack \
  stage_read_swapped/reg_reset_sweep/wrong_data ack_twice/reg_reset_sweep/long_ack \
  reads_unanswered/reg_reset_sweep/no_ack ack_in_reset/reg_reset_sweep/write_ack \
  valid_kept/core_reset_sweep/no_edge
RESET_PORTS_PASSES := release_1.8/reg_reset_sweep release_1.8/core_reset_sweep release_1.8/resets \
  core_1.7/reg_reset_sweep register_1.7/core_reset_sweep

reset_ports_name = $(subst /,_,$1)
reset_ports_copy = $(word 1,$(subst /, ,$1))
reset_ports_run = $(word 2,$(subst /, ,$1))
reset_ports_message = $($(word 3,$(subst /, ,$1))_message)
reset_ports_design = $(or $($1_design),$(RESET_PORTS_BUILD)/$1/design.json)
reset_ports_template = $(or $($1_template),$(R18_SOURCE)/design.json)
reset_ports_options = $(if $(filter undefined,$(origin $1_options)),BENCH_PERIOD=+period_ns=1.0 \
  MEMORY_MODEL=$(R16_MEMORY_MODEL),$($1_options))

RESET_PORTS_BENCH = $(MAKE) --no-print-directory -f tools/bench.mk

.PHONY: reset-ports reset-ports-pass reset-ports-fail
reset-ports: reset-ports-pass reset-ports-fail
	@echo "reset checks: $(words $(RESET_PORTS_PASSES)) runs passed and $(words $(RESET_PORTS_FAILS)) failed as expected"

reset-ports-pass: $(addprefix reset-ports-pass-,$(call reset_ports_name,$(RESET_PORTS_PASSES)))
reset-ports-fail: $(addprefix reset-ports-fail-,$(call reset_ports_name,$(RESET_PORTS_FAILS)))

# A copy takes its description with its own RTL folder
define reset_ports_copy_rule
$(RESET_PORTS_BUILD)/$1/design.json: FORCE $($1_base)/design.json $(call reset_ports_template,$1)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp -r $($1_base)/rtl $$(@D)/rtl
	for patch in $($1_patches); do patch -p1 -s -d $$(@D) < $$$$patch || exit 1; done
	sed -e 's|"$(dir $(call reset_ports_template,$1))rtl/|"$$(@D)/rtl/|' $(call reset_ports_template,$1) > $$@.tmp
	! grep -q '"$(dir $(call reset_ports_template,$1))rtl/' $$@.tmp
	mv $$@.tmp $$@
endef

define reset_ports_pass_rule
reset-ports-pass-$(call reset_ports_name,$1): $(call reset_ports_design,$(call reset_ports_copy,$1))
	$$(RESET_PORTS_BENCH) bench-run-$(call reset_ports_run,$1) $(call reset_ports_options,$(call reset_ports_copy,$1)) \
	  BENCH_DESIGN=$(call reset_ports_design,$(call reset_ports_copy,$1)) \
	  BENCH_BUILD=$(RESET_PORTS_BUILD)/runs/$(call reset_ports_name,$1) BENCH_FAIL_MESSAGE=
endef

define reset_ports_fail_rule
reset-ports-fail-$(call reset_ports_name,$1): $(call reset_ports_design,$(call reset_ports_copy,$1))
	@test -n '$(call reset_ports_message,$1)' || { echo "FAIL no message for $1"; exit 1; }
	$$(RESET_PORTS_BENCH) bench-run-$(call reset_ports_run,$1) $(call reset_ports_options,$(call reset_ports_copy,$1)) \
	  BENCH_DESIGN=$(call reset_ports_design,$(call reset_ports_copy,$1)) \
	  BENCH_BUILD=$(RESET_PORTS_BUILD)/runs/$(call reset_ports_name,$1) \
	  BENCH_FAIL_MESSAGE='$(call reset_ports_message,$1)'
endef

# $(call reset_ports_rules,FAILS,PASSES): the rules of these runs and of their copies
define reset_ports_rules
$(foreach copy,$(sort $(foreach entry,$1 $2,$(call reset_ports_copy,$(entry)))),$(if $($(copy)_design),,$(eval \
  $(call reset_ports_copy_rule,$(copy)))))
$(foreach entry,$2,$(eval $(call reset_ports_pass_rule,$(entry))))
$(foreach entry,$1,$(eval $(call reset_ports_fail_rule,$(entry))))
endef

$(call reset_ports_rules,$(RESET_PORTS_FAILS),$(RESET_PORTS_PASSES))
