# ----------------------------------------------------------------------------
# metal_trial.mk
# Metal-only change rehearsed on ECO 2's database
# ----------------------------------------------------------------------------

# Included after flow/eco2.mk. The variant is scratch: no release reads it.
METAL_VARIANT  := eco2_metal_trial
METAL_RESULTS  := $(FLOW_WORK)/results/asap7/rfa/$(METAL_VARIANT)
METAL_LOGS     := $(FLOW_WORK)/logs/asap7/rfa/$(METAL_VARIANT)
METAL_CONFIG   := signoff/rfa_metal_trial.toml
METAL_REGISTER := u_regs.pad_words?0?*

.PHONY: metal-trial metal-trial-start metal-trial-apply metal-trial-finish metal-trial-signoff

metal-trial: FLOW_THREADS := 8
metal-trial: metal-trial-start metal-trial-apply metal-trial-finish

metal-trial-start:
	test -s $(ECO2_RESULTS)/6_final.odb
	rm -rf $(METAL_RESULTS) $(METAL_LOGS) $(FLOW_WORK)/reports/asap7/rfa/$(METAL_VARIANT) \
	  $(FLOW_WORK)/objects/asap7/rfa/$(METAL_VARIANT)
	mkdir -p $(METAL_RESULTS)
	cp $(addprefix $(ECO2_RESULTS)/,$(ECO_CARRIED)) $(METAL_RESULTS)
	cp $(ECO2_RESULTS)/6_final.odb $(METAL_RESULTS)/metal_start.odb
	cp $(ECO2_RESULTS)/6_final.sdc $(METAL_RESULTS)/metal_start.sdc
	cp $(ECO2_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc

metal-trial-apply:
	$(ORFS) FLOW_VARIANT=$(METAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/metal_trial.tcl RUN_LOG_NAME_STEM=metal_trial \
	  RFA_ROOT=$(CURDIR) METAL_REGISTER='$(METAL_REGISTER)' METAL_SPEF=$(ECO2_RESULTS)/6_final.spef
	test -s $(METAL_RESULTS)/5_route.odb

metal-trial-finish:
	$(ORFS) FLOW_VARIANT=$(METAL_VARIANT) do-finish

metal-trial-signoff:
	rm -rf $(SIGNOFF_OUT)/metal_trial
	$(SIGNOFF) run $(METAL_CONFIG) --only frozen,equiv,routing,timing -j 8 --out $(SIGNOFF_OUT)/metal_trial
