# Synthesis and equivalence of the ECO's patched RTL, included by eco/eco.mk

$(ECO_SYNTH_NETLIST): $(ECO_STAMPS)/synth
	$(call synthesize,$(ECO_RTL_FILES),$(ECO_SYNTH_DIR))

$(EQCHECK_DIR)/$(ECO_NAME)_reference/$(DESIGN).v: $(ECO_STAMPS)/synth
	$(call reference,$(ECO_RTL_FILES))

# The stages of the patched synthesis guide both proofs. The final netlist
# is the release netlist with a few gates added, and its registers carry the
# same names as those of the patched synthesis. With the release's stages
# the final proof found no relation between the registers and gave no
# answer.
ECO_REFERENCE := $(EQCHECK_DIR)/$(ECO_NAME)_reference/$(DESIGN).v
ECO_EQUIVALENCE_PASSES := $(EQCHECK_DIR)/$(ECO_NAME)_synth/pass $(EQCHECK_DIR)/$(ECO_NAME)_final/pass

$(eval $(call eqcheck_job,$(ECO_NAME)_synth,$(ECO_SYNTH_NETLIST),$(ECO_SYNTH_DIR)/stages,,$(ECO_REFERENCE)))
$(eval $(call eqcheck_job,$(ECO_NAME)_final,$(ECO_FINAL_DIR)/$(DESIGN).v,$(ECO_SYNTH_DIR)/stages,--constant scan_en=0 --ignore-cell TAPCELL_ASAP7_75t_L,$(ECO_REFERENCE)))
