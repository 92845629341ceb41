# Synthesis of release 1.4's patched RTL and the proof of its final netlist,
# included by flow_1.4/release.mk
#
# Both run in release 1.2's make, with that release's synthesis settings.
# The final netlist is release 1.3's with spares wired in, so the proof
# takes the stages of release 1.2's synthesis as its guide. The spare flop
# keeps its layout name, which the free register matching of mode replace
# pairs with the new register.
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

$(eval $(call eqcheck_job,reserved_op_final,$(R14_DIR)/final/$(DESIGN).v,$(SYNTH_DIR)/stages,--constant scan_en=0 --ignore-cell TAPCELL_ASAP7_75t_L,$(R14_REFERENCE)))
endif
