# ============================================================================
# eco.mk  Timing repair on the routed database
# ============================================================================
# Included from the Makefile, whose variables, stamps and run macro it uses
.PHONY: eco

eco: $(REPORTS)/5_eco.txt
	@cat $<

# ----------------------------------------------------------------------------
# Extraction, repair and incremental global route
# ----------------------------------------------------------------------------
$(STAMPS)/eco: $(BUILD)/5_route.odb flow/eco.tcl $(SDC_FUNC) $(SETUP) FORCE
	$(stamp)

$(BUILD)/5_eco_grt.odb: $(STAMPS)/eco
	$(call run,ECO_STEP=extract ECO_DB=5_route $(OPENROAD) flow/eco.tcl,5_eco_extract)
	$(call run,ECO_STEP=repair $(OPENROAD) flow/eco.tcl,5_eco_repair)

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------
$(STAMPS)/eco_route: $(BUILD)/5_eco_grt.odb flow/eco.tcl $(SETUP) FORCE
	$(stamp)

$(BUILD)/5_eco.odb: $(STAMPS)/eco_route
	$(call run,ECO_STEP=route $(OPENROAD) flow/eco.tcl,5_eco_route)

# ----------------------------------------------------------------------------
# Timing on the rerouted block and the stage report
# ----------------------------------------------------------------------------
$(REPORTS)/5_eco_timing.txt: $(BUILD)/5_eco.odb $(SDC_FUNC)
	$(call run,ECO_STEP=extract ECO_DB=5_eco $(OPENROAD) flow/eco.tcl,5_eco_extract_rerouted)
	$(call run,ECO_STEP=report $(OPENROAD) flow/eco.tcl,5_eco_report)

# The router prints its marker count once per iteration
$(REPORTS)/5_eco.txt: $(REPORTS)/5_eco_timing.txt
	@{ cat $(REPORTS)/5_eco_repair.txt $<; \
	   grep 'Number of violations' $(LOGS)/5_eco_route.log | \
	       awk '{ printf "router markers, iteration %-3d %8d\n", NR - 1, $$NF }'; } > $@
