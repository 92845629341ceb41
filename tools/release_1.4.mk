# Synthesis of release 1.4's patched RTL and the proof of its final netlist,
# included by flow_1.4/release.mk
#
# Both run in release 1.2's make, with that release's synthesis settings.
# The stages of the patched synthesis guide the proof, as for release 1.1's
# ECO. The spare flop that holds the new register is named after it in the
# proof's copy of the netlist, a name and nothing else: under its layout
# name eqcheck found no relation between the registers and gave no answer,
# with the stages of either synthesis.
R14_EQUIVALENCE_PASS = $(EQCHECK_DIR)/reserved_op_final/pass
R14_REFERENCE = $(EQCHECK_DIR)/reserved_op_reference/$(DESIGN).v

ifdef R14_INNER
$(R14_DIR)/stamps/synth: FORCE $(R14_SOURCE)/design.json
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(R14_RTL_FILES) $(FUNC_SDC) $(GRADE_TCL) $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(SYNTH_LEFS) \
	  --value threads=$(THREADS)

$(R14_DIR)/synth/$(DESIGN).v: $(R14_DIR)/stamps/synth
	$(call synthesize,$(R14_RTL_FILES),$(R14_DIR)/synth)

$(R14_REFERENCE): $(R14_DIR)/stamps/synth
	$(call reference,$(R14_RTL_FILES))

$(R14_DIR)/synth/stages: $(R14_DIR)/synth/$(DESIGN).v ;

$(R14_DIR)/proof/$(DESIGN).v: $(R14_DIR)/final/$(DESIGN).v
	@mkdir -p $(@D)
	sed 's/ spare_034_flop (/ \\u_reg_port.reserved_op$$_DFFE_PP_  (/' $< > $@.tmp
	test "$$(grep -c 'reserved_op\$$_DFFE_PP_  (' $@.tmp)" = 1
	mv $@.tmp $@

$(eval $(call eqcheck_job,reserved_op_final,$(R14_DIR)/proof/$(DESIGN).v,$(R14_DIR)/synth/stages,--constant scan_en=0 --ignore-cell TAPCELL_ASAP7_75t_L,$(R14_REFERENCE)))
endif
