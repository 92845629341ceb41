# Equivalence of release 1.3's final netlist, included by flow_1.3/release.mk
# It runs in release 1.2's make, with that release's reference of the
# patched RTL and its synthesis stages, since the spares add no logic that
# reaches an output or a register.
R13_EQUIVALENCE_PASS = $(EQCHECK_DIR)/spares_final/pass

$(eval $(call eqcheck_job,spares_final,$(R13_DIR)/final/$(DESIGN).v,$(SYNTH_DIR)/stages,--constant scan_en=0 --ignore-cell TAPCELL_ASAP7_75t_L))
