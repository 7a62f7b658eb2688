# ============================================================================
# eco.mk  Timing repair on the routed database
# ============================================================================
# Included from the Makefile, whose variables, stamps and run macro it uses
.PHONY: eco

# Each round repairs on the extracted wires of the nets that the round before
# it changed
ECO_ROUNDS        := 5_eco_1 5_eco_2 5_eco_3
ECO_INPUT_5_eco_1 := 5_route
ECO_INPUT_5_eco_2 := 5_eco_1
ECO_INPUT_5_eco_3 := 5_eco_2
ECO_FINAL         := 5_eco_3

eco: $(REPORTS)/5_eco.txt
	@cat $<

# ----------------------------------------------------------------------------
# Extraction of each routed database
# ----------------------------------------------------------------------------
$(patsubst %,$(BUILD)/%_slow.spef,5_route $(ECO_ROUNDS)): $(BUILD)/%_slow.spef: $(BUILD)/%.odb flow/eco.tcl
	$(call run,ECO_STEP=extract ECO_INPUT=$* ECO_OUTPUT=$* $(OPENROAD) flow/eco.tcl,$*_extract)

# ----------------------------------------------------------------------------
# Repair and incremental global route
# ----------------------------------------------------------------------------
.SECONDEXPANSION:
$(addprefix $(STAMPS)/,$(ECO_ROUNDS)): $(STAMPS)/%: $(BUILD)/$$(ECO_INPUT_$$*).odb \
        $(BUILD)/$$(ECO_INPUT_$$*)_slow.spef flow/eco.tcl flow/diodes.tcl $(SDC_FUNC) $(SETUP) FORCE
	$(stamp)

$(patsubst %,$(BUILD)/%_grt.odb,$(ECO_ROUNDS)): $(BUILD)/%_grt.odb: $(STAMPS)/%
	$(call run,ECO_STEP=repair ECO_INPUT=$(ECO_INPUT_$*) ECO_OUTPUT=$* $(OPENROAD) flow/eco.tcl,$*_repair)

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------
$(patsubst %,$(STAMPS)/%_route,$(ECO_ROUNDS)): $(STAMPS)/%_route: $(BUILD)/%_grt.odb flow/eco.tcl flow/diodes.tcl $(SETUP) FORCE
	$(stamp)

$(patsubst %,$(BUILD)/%.odb,$(ECO_ROUNDS)): $(BUILD)/%.odb: $(STAMPS)/%_route
	$(call run,ECO_STEP=route ECO_INPUT=$(ECO_INPUT_$*) ECO_OUTPUT=$* $(OPENROAD) flow/eco.tcl,$*_route)

# ----------------------------------------------------------------------------
# Timing on the rerouted block and the stage report
# ----------------------------------------------------------------------------
$(patsubst %,$(REPORTS)/%_timing.txt,$(ECO_ROUNDS)): $(REPORTS)/%_timing.txt: $(BUILD)/%_slow.spef $(SDC_FUNC)
	$(call run,ECO_STEP=report ECO_INPUT=$(ECO_INPUT_$*) ECO_OUTPUT=$* $(OPENROAD) flow/eco.tcl,$*_report)

# The router prints its marker count once per iteration
$(REPORTS)/5_eco.txt: $(patsubst %,$(REPORTS)/%_timing.txt,$(ECO_ROUNDS))
	@for round in $(ECO_ROUNDS); do \
	    echo "$$round"; \
	    cat $(REPORTS)/$${round}_repair.txt $(REPORTS)/$${round}_timing.txt; \
	    grep 'Number of violations' $(LOGS)/$${round}_route.log | \
	        awk '{ printf "router markers, iteration %-3d %8d\n", NR - 1, $$NF }'; \
	done > $@
