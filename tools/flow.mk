# Tool commands of the flow, included by the top-level Makefile

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

SYNTH_SCRIPT := tools/synth.tcl
EQCHECK_DIR := $(BUILD)/eqcheck
EQUIVALENCE_DIR := $(EQCHECK_DIR)
EQUIVALENCE_PASSES = $(EQCHECK_DIR)/synth/pass $(EQCHECK_DIR)/place/pass $(EQCHECK_DIR)/final/pass
EQCHECK_WALL ?= 3600

# The flow runs on laypnr and takes the synthesized netlist as it is. The
# routing hook takes its per-net layer ranges from net_layers.tcl, and the
# release 1.2 hooks their repair options from repair_options.tcl.
FLOW_TOOL_VARIABLES = OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
  NET_LAYERS_TCL=$(CURDIR)/tools/net_layers.tcl REPAIR_OPTIONS_TCL=$(CURDIR)/tools/repair_options.tcl

# $(call layout_script,SCRIPT,LOG): a Tcl script in laypnr, its output in LOG
layout_script = $(LAYPNR) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -n 20 $(2); echo "failed: $(1), see $(2)"; exit 1; }

# Synthesis
# $(call synthesize,RTL FILES,FOLDER): the netlist $(DESIGN).v and its stages in FOLDER
define synthesize
	@mkdir -p $(2)
	rm -rf $(2)/$(DESIGN).v $(2)/stages
	env DESIGN_NAME=$(DESIGN) VERILOG_FILES="$(1)" SDC_FILE=$(FUNC_SDC) QPX_SCAN_FREE=1 \
	  SYNTH_LIB_FILES="$(SYNTH_LIBS)" SYNTH_LEF_FILES="$(SYNTH_LEFS)" SYNTH_DIR=$(2) NUM_CORES=$(THREADS) \
	  $(GATESYN) --run-record $(2)/run.json $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 \
	  || { tail -n 20 $(2)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(2)/synth.log
	@test -s $(2)/$(DESIGN).v
endef

$(SYNTH_NETLIST): $(STAMPS)/synth
	$(call synthesize,$(RTL_FILES),$(SYNTH_DIR))

# Equivalence
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below.
EQCHECK_REAL = $(realpath $(BUILD))/eqcheck
EQCHECK_LIBS = $(addprefix --lib ,$(SLOW_LIB_FILES))

# $(call reference,RTL FILES): the reference of the RTL for a proof, at $@
define reference
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN) $(EQCHECK_LIBS) -o $@ --findings $@.found $(1) \
	  > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; exit 1; }
endef

$(EQCHECK_DIR)/reference/$(DESIGN).v: $(STAMPS)/synth
	$(call reference,$(RTL_FILES))

# $(call eqcheck_job,STAGE,NETLIST,HINTS,EXTRA[,REFERENCE]): prove NETLIST against the RTL,
# or against the RTL of another reference
define eqcheck_job
$(call eqcheck_job_against,$(1),$(2),$(3),$(4),$(or $(5),$(EQCHECK_DIR)/reference/$(DESIGN).v))
endef

define eqcheck_job_against
$(EQCHECK_DIR)/$(1)/pass: $(2) $(5) tools/eqcheck_job.py
	@mkdir -p $(EQCHECK_DIR)/$(1)
	rm -rf $(EQCHECK_DIR)/$(1)/in $$@
	mkdir -p $(EQCHECK_DIR)/$(1)/in
	cp $(5) $(5).boxes $(EQCHECK_DIR)/$(1)/in/
	cp $(2) $(EQCHECK_DIR)/$(1)/in/netlist.v
	$(if $(3),cp -r $(3) $(EQCHECK_DIR)/$(1)/in/hints)
	python3 tools/eqcheck_job.py --folder $(EQCHECK_REAL)/$(1) --golden $(EQCHECK_REAL)/$(1)/in/$(DESIGN).v \
	  --candidate $(EQCHECK_REAL)/$(1)/in/netlist.v --findings $(5).found \
	  --top $(DESIGN) $(EQCHECK_LIBS) --clock clk_core --clock clk_reg $(if $(3),--hints $(EQCHECK_REAL)/$(1)/in/hints) \
	  $(4) --wall $(EQCHECK_WALL) --threads $(THREADS) --output $(EQCHECK_DIR)/$(1)/job.yaml
	cd $(EQCHECK_REAL)/$(1) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -n 12 run.log; echo "eqcheck $(1): no proof, see $(EQCHECK_DIR)/$(1)/run.log"; exit 1; }
	@grep -h 'Verdict' $(EQCHECK_DIR)/$(1)/run.log
	touch $$@
endef

# The synthesis stages guide every proof. Placed and routed netlists carry
# stitched scan chains, so scan_en is held low, which also holds scan_out low
# as in the RTL, and taps are no logic.
$(eval $(call eqcheck_job,synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,))
$(eval $(call eqcheck_job,place,$(FLOW_RESULTS)/3_place.v,$(SYNTH_DIR)/stages,--constant scan_en=0 --ignore-cell TAPCELL_ASAP7_75t_L))
$(eval $(call eqcheck_job,final,$(FINAL_DIR)/$(DESIGN).v,$(SYNTH_DIR)/stages,--constant scan_en=0 --ignore-cell TAPCELL_ASAP7_75t_L))
