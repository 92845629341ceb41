# Testbench runs of qpx_tb in Poppy, and in Verilator as the sign-off does
#
#   make -f tools/bench.mk bench            every run in Poppy
#   make -f tools/bench.mk bench BENCH_DESIGN=FILE   the runs of a patched copy's design.json
#   make -f tools/bench.mk bench-verilator  every run in Verilator
#   make -f tools/bench.mk bench-model      the reference model's own checks
#   make -f tools/bench.mk bench-poppy-hazard   one run (likewise bench-verilator-NAME)
#   make -f tools/bench.mk bench-poppy-hazard BENCH_FAIL_MESSAGE=TEXT   one run that must fail with TEXT
#   make -f tools/bench.mk bench-run-hazard   one run in the default simulator
#   make -f tools/bench.mk bench-netlist-hazard BENCH_NETLIST=FILE BENCH_CELLS=FILE.f   one run on a netlist
#   make -f tools/bench.mk xcheck           control outputs after a four-state start in Poppy
#   make -f tools/bench.mk word-map WORD_MAP_RTL=DIR   release 1.6's memory wrapper in both simulators

BENCH_BUILD ?= build/bench
BENCH_JOBS ?= 4
BENCH_PERIOD ?= +period_ns=1.176
BENCH_DESIGN ?= design.json

# Files and runs of the design's testbench
# Each line of the bench's plusargs in design.json is a run, named by its
# values joined with underscores (+test=random +seed=1 is random_1). A patched
# copy's design.json brings its own sources and every test of its testbench.
define bench_fields
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
words = ["rtl:" + name for name in design["files"]] + ["tb:" + name for name in bench["files"]]
words.append("model:" + design["model"])
names = []
for line in bench["plusargs"]:
    args = line.split()
    names.append("_".join(arg.lstrip("+").split("=", 1)[-1] for arg in args))
    words.append("run:" + "|".join([names[-1]] + args))
if not names or len(set(names)) < len(names):
    sys.exit("no runs, or two runs of one name")
print(" ".join(words))
endef

BENCH_FIELDS := $(shell python3 -c '$(bench_fields)' $(BENCH_DESIGN))
ifeq ($(filter run:%,$(BENCH_FIELDS)),)
  $(error no testbench runs read from $(BENCH_DESIGN))
endif
bench_field = $(patsubst $1:%,%,$(filter $1:%,$(BENCH_FIELDS)))

BENCH_RTL = $(call bench_field,rtl)
MEMORY_MODEL ?= sim/fakeram_256x128.sv
BENCH_MODELS = $(MEMORY_MODEL) sim/ICGx1_ASAP7_75t_R.sv
DESIGN_MODEL := $(call bench_field,model)
BENCH_MODEL ?= $(DESIGN_MODEL)
BENCH_SOURCES = $(patsubst $(DESIGN_MODEL),$(BENCH_MODEL),$(call bench_field,tb))
XCHECK_SOURCES = $(dir $(DESIGN_MODEL))qpx_reset_x_tb.sv
BENCH_LINES := $(call bench_field,run)
BENCH_RUNS := $(foreach line,$(BENCH_LINES),$(firstword $(subst |, ,$(line))))

bench_args = $(wordlist 2,$(words $(BENCH_FIELDS)),$(subst |, ,$(filter $1|%,$(BENCH_LINES)))) $(BENCH_PERIOD)

# A run that the design does not list fails before it starts
bench_listed = $(if $(filter $1,$(BENCH_RUNS)),,@echo "FAIL $1 is no run of $(BENCH_DESIGN)"; exit 1)

# A run passes on exit code 0 with its pass line ($3) last in the bench output
# and no matching FAIL line. Verilator's closing report lines start with "- "
# and are skipped.
define bench_verdict
	@rc=$$(cat $1.rc); secs=$$(cat $1.time); \
	last=$$(grep -v '^- ' $1 | tail -n 1); \
	if [ "$$rc" = 0 ] && [ "$$last" = "$3" ] && ! grep -q '$(subst PASS,FAIL,$3)' $1; then \
	  echo "PASS $2 ($$secs s)"; \
	else \
	  echo "FAIL $2 ($$secs s, exit $$rc): see $1"; exit 1; \
	fi
endef

# A run given BENCH_FAIL_MESSAGE passes only when the bench fails: its output
# holds the message and ends with the bench's FAIL line. The message is read
# from the environment, where quotes in it are safe.
BENCH_FAIL_MESSAGE ?=
export BENCH_FAIL_MESSAGE

define bench_failed
	@secs=$$(cat $1.time); \
	last=$$(grep -v '^- ' $1 | tail -n 1); \
	if grep -qF -- "$$BENCH_FAIL_MESSAGE" $1 && [ "$${last#$3 }" != "$$last" ]; then \
	  echo "PASS $2 failed as expected ($$secs s): $$BENCH_FAIL_MESSAGE"; \
	else \
	  echo "FAIL $2 ($$secs s) did not fail with: $$BENCH_FAIL_MESSAGE (see $1)"; exit 1; \
	fi
endef

bench_check = $(if $(BENCH_FAIL_MESSAGE),$(call bench_failed,$1,$2,BENCH FAIL),$(call bench_verdict,$1,$2,BENCH PASS))

define bench_timed
	@start=$$(date +%s.%N); $1 > $2 2>&1; echo $$? > $2.rc; \
	end=$$(date +%s.%N); awk -v s=$$start -v e=$$end 'BEGIN { printf "%.1f\n", e - s }' > $2.time
endef

.PHONY: bench bench-verilator bench-model bench-clean xcheck FORCE

bench: $(addprefix bench-poppy-,$(BENCH_RUNS))
	@echo "$(words $(BENCH_RUNS)) runs of $(BENCH_DESIGN) passed in Poppy"

bench-verilator: $(addprefix bench-verilator-,$(BENCH_RUNS))
	@echo "$(words $(BENCH_RUNS)) runs of $(BENCH_DESIGN) passed in Verilator"

# The file list is written on every call and replaced only when it changes,
# so that another design.json in the same folder rebuilds the Verilator model.
$(BENCH_BUILD)/files.f: FORCE
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# Poppy compiles and runs in one step, in four states
bench-poppy-%: $(BENCH_BUILD)/files.f
	$(call bench_listed,$*)
	@mkdir -p $(BENCH_BUILD)/poppy
	$(call bench_timed,poppy sim -f $< --top qpx_tb --threads 1 --build-threads 1 $(call bench_args,$*),$(BENCH_BUILD)/poppy/$*.log)
	$(call bench_check,$(BENCH_BUILD)/poppy/$*.log,poppy $*)

$(BENCH_BUILD)/verilator/Vqpx_tb: $(BENCH_BUILD)/files.f $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) tools/bench.mk
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module qpx_tb -Mdir $(BENCH_BUILD)/verilator -f $< > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || { tail -n 40 $(BENCH_BUILD)/verilator.log; exit 1; }

# One run in the default simulator, for the makes outside tools/
bench-run-%: bench-poppy-% ;

# One run on a netlist
# Poppy runs the netlist with the kit's cell models listed in BENCH_CELLS,
# without their specify blocks, and the testbench with the package of the
# design's RTL. The run is judged as an RTL run, BENCH_FAIL_MESSAGE included.
BENCH_NETLIST ?=
BENCH_CELLS ?=
BENCH_PACKAGE = $(filter %/qpx_pkg.sv,$(BENCH_RTL))

bench-netlist-%: FORCE
	$(call bench_listed,$*)
	@test -s "$(BENCH_NETLIST)" && test -s "$(BENCH_CELLS)" \
	  || { echo "FAIL netlist $*: BENCH_NETLIST ($(BENCH_NETLIST)) and BENCH_CELLS ($(BENCH_CELLS)) must name files"; exit 1; }
	@test -n "$(BENCH_PACKAGE)" || { echo "FAIL netlist $*: no qpx_pkg.sv in $(BENCH_DESIGN)"; exit 1; }
	@mkdir -p $(BENCH_BUILD)/netlist
	$(call bench_timed,poppy sim -nospecify -f $(BENCH_CELLS) $(MEMORY_MODEL) $(BENCH_NETLIST) $(BENCH_PACKAGE) $(BENCH_SOURCES) \
	  --top qpx_tb --threads $(BENCH_JOBS) --build-threads $(BENCH_JOBS) $(call bench_args,$*),$(BENCH_BUILD)/netlist/$*.log)
	$(call bench_check,$(BENCH_BUILD)/netlist/$*.log,netlist $*)

bench-verilator-%: $(BENCH_BUILD)/verilator/Vqpx_tb
	$(call bench_listed,$*)
	$(call bench_timed,$< $(call bench_args,$*),$(BENCH_BUILD)/verilator/$*.log)
	$(call bench_check,$(BENCH_BUILD)/verilator/$*.log,verilator $*)

# BENCH_MODEL can name a modified copy of the model, to see its checks fail
bench-model:
	@mkdir -p $(BENCH_BUILD)
	poppy sim $(firstword $(BENCH_RTL)) $(BENCH_MODEL) $(dir $(DESIGN_MODEL))qpx_ref_model_check.sv \
	  --top qpx_ref_model_check > $(BENCH_BUILD)/model.log 2>&1
	@tail -n 1 $(BENCH_BUILD)/model.log | grep -qx 'MODEL PASS' \
	  && echo "PASS reference model" || { cat $(BENCH_BUILD)/model.log; exit 1; }

# Poppy starts every register and memory unknown. The file list is written on
# every call, so that BENCH_RTL can name a modified copy of the RTL.
xcheck:
	@mkdir -p $(BENCH_BUILD)/poppy
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(XCHECK_SOURCES) > $(BENCH_BUILD)/xcheck.f
	$(call bench_timed,poppy sim -f $(BENCH_BUILD)/xcheck.f --top qpx_reset_x_tb --threads 1 --build-threads 1,$(BENCH_BUILD)/poppy/xcheck.log)
	$(call bench_verdict,$(BENCH_BUILD)/poppy/xcheck.log,poppy xcheck,X-CHECK PASS)

# Word map of release 1.6's memory wrapper, in both simulators. WORD_MAP_RTL
# is the folder of the patched RTL, and a modified copy there shows the test
# fail.
WORD_MAP_RTL ?= build/release_1.6/source/rtl
WORD_MAP_SOURCES = $(addprefix $(WORD_MAP_RTL)/,qpx_pkg.sv qpx_sram.sv qpx_context_bank.sv) sim/fakeram7_256x256.sv \
  pair_word/word_map_tb.sv

.PHONY: word-map
word-map:
	@mkdir -p $(BENCH_BUILD)/word_map
	$(call bench_timed,poppy sim $(WORD_MAP_SOURCES) --top word_map_tb --threads 1 --build-threads 1,$(BENCH_BUILD)/word_map/poppy.log)
	$(call bench_verdict,$(BENCH_BUILD)/word_map/poppy.log,poppy word_map,WORD MAP PASS)
	$(call bench_timed,verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module word_map_tb \
	  -Mdir $(BENCH_BUILD)/word_map/verilator $(WORD_MAP_SOURCES) && $(BENCH_BUILD)/word_map/verilator/Vword_map_tb,$(BENCH_BUILD)/word_map/verilator.log)
	$(call bench_verdict,$(BENCH_BUILD)/word_map/verilator.log,verilator word_map,WORD MAP PASS)

bench-clean:
	rm -rf $(BENCH_BUILD)/poppy $(BENCH_BUILD)/verilator $(BENCH_BUILD)/files.f $(BENCH_BUILD)/xcheck.f
