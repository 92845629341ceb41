# Memory clock checks of the release 1.7 testbench
#
#   make memory-clock             the project's model passes, and every bad model fails with its message
#   make memory-clock-good        the project's model alone
#   make memory-clock-bad-NAME    one bad model, the project's model with landscape/bad_models/NAME.patch
#
# MEMORY_CLOCK_TARGETS names the runs of tools/bench.mk for each model, one
# short test by default.

BUILD ?= build
MEMORY_CLOCK_DESIGN ?= $(BUILD)/release_1.7/source/design.json
MEMORY_CLOCK_BUILD ?= $(BUILD)/bench_1.7_memory_clock
MEMORY_CLOCK_TARGETS ?= bench-run-reserved_opcode

MEMORY_CLOCK_MAKE = $(MAKE) --no-print-directory -f tools/bench.mk $(MEMORY_CLOCK_TARGETS) \
  BENCH_DESIGN=$(MEMORY_CLOCK_DESIGN) BENCH_PERIOD=+period_ns=1.0

# Bad models and the message that each must raise
MEMORY_CLOCK_BAD := missing_memory missing_half split_halves ungated_clock
missing_memory_message := no memory enrolled in slice 1 bank 1
missing_half_message := u_slice0.g_bank[0].u_bank.u_pair.u_macro has no high half entry
split_halves_message := u_slice0.g_bank[1].u_bank.u_pair.u_macro counted
ungated_clock_message := u_slice1.g_bank[0].u_bank.u_pair.u_macro clocked

.PHONY: memory-clock memory-clock-good
memory-clock: memory-clock-good $(addprefix memory-clock-bad-,$(MEMORY_CLOCK_BAD))
	@echo "memory clock checks: the model passed and $(words $(MEMORY_CLOCK_BAD)) bad models failed as expected"

memory-clock-good: $(MEMORY_CLOCK_DESIGN)
	$(MEMORY_CLOCK_MAKE) MEMORY_MODEL=sim/fakeram7_256x256.sv BENCH_BUILD=$(MEMORY_CLOCK_BUILD)/good \
	  BENCH_FAIL_MESSAGE=

$(MEMORY_CLOCK_BUILD)/models/%.sv: sim/fakeram7_256x256.sv landscape/bad_models/%.patch
	@mkdir -p $(@D)
	patch -s -o - sim/fakeram7_256x256.sv < landscape/bad_models/$*.patch > $@.tmp
	mv $@.tmp $@

memory-clock-bad-%: $(MEMORY_CLOCK_DESIGN) $(MEMORY_CLOCK_BUILD)/models/%.sv
	@test -n '$($*_message)' || { echo "FAIL no message for the bad model $*"; exit 1; }
	$(MEMORY_CLOCK_MAKE) MEMORY_MODEL=$(MEMORY_CLOCK_BUILD)/models/$*.sv BENCH_BUILD=$(MEMORY_CLOCK_BUILD)/$* \
	  BENCH_FAIL_MESSAGE='$($*_message)'
