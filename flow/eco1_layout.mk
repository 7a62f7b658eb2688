# ============================================================================
# eco1_layout.mk  ECO 1 on release 1.0's final database
# ============================================================================
# Runs on release 1.0's database at commit 7933216, where the Makefile
# includes it after flow/eco1.mk. The patch stage is written
# here. The repair rounds, the final database, the GDS and the views are the
# release's own rules, run by a second make with BUILD pointed at the ECO's
# build folder and the patched database as the first round's input.
ifndef ECO1_SUBMAKE
.PHONY: eco1-patch eco1-layout eco1-views eco1-update-views signoff-eco1

RELEASE_BUILD := build/$(DESIGN)
ECO1_LOGS     := $(ECO1_BUILD)/logs
ECO1_REPORTS  := $(ECO1_BUILD)/reports
ECO1_ENV      := $(FLOW_ENV) BUILD_DIR=$(ECO1_BUILD)
ECO1_ROAD     := env $(ECO1_ENV) openroad -no_init -exit
ECO1_MAKE     := $(MAKE) --no-print-directory ECO1_SUBMAKE=1 BUILD=$(ECO1_BUILD) ECO_INPUT_5_eco_1=5_patch

$(ECO1_BUILD)/%: private LOGS    := $(ECO1_LOGS)
$(ECO1_BUILD)/%: private REPORTS := $(ECO1_REPORTS)
$(ECO1_STAMPS)/%: private LOGS    := $(ECO1_LOGS)
$(ECO1_STAMPS)/%: private REPORTS := $(ECO1_REPORTS)

eco1-patch: $(ECO1_BUILD)/5_patch.odb

# ----------------------------------------------------------------------------
# Patch logic mapped to cells
# ----------------------------------------------------------------------------
$(ECO1_STAMPS)/patch_synth: eco/eco1_patch.sv flow/eco1_patch_synth.tcl FORCE
	$(stamp)

$(ECO1_BUILD)/eco1_patch.json: $(ECO1_STAMPS)/patch_synth
	$(call run,env $(ECO1_ENV) PATCH_SOURCE=eco/eco1_patch.sv yosys -c flow/eco1_patch_synth.tcl,eco1_patch_synth)

$(ECO1_BUILD)/eco1_cells.tcl: $(ECO1_BUILD)/eco1_patch.json scripts/eco_cells.py
	python3 scripts/eco_cells.py $< $@.new --top eco1_patch
	$(write_if_changed)

# ----------------------------------------------------------------------------
# Patch on the released database, placement of the new cells and routing of
# the nets that changed, a stage each
# ----------------------------------------------------------------------------
$(ECO1_STAMPS)/patch: $(RELEASE_BUILD)/6_final.odb $(ECO1_BUILD)/eco1_cells.tcl eco/eco1_taps.tcl \
        flow/eco1_patch.tcl $(ECO1_BUILD)/1_synth.v flow/setup.tcl $(ECO1_BUILD)/macros.tcl FORCE
	$(stamp)

$(ECO1_BUILD)/5_patch_net.odb: $(ECO1_STAMPS)/patch
	$(call run,ECO1_START=$(RELEASE_BUILD)/6_final.odb ECO1_CELLS=$(ECO1_BUILD)/eco1_cells.tcl \
	    ECO1_TAPS=eco/eco1_taps.tcl ECO1_REFERENCE=$(ECO1_BUILD)/1_synth.v $(ECO1_ROAD) flow/eco1_patch.tcl,5_patch)
	@cat $(ECO1_REPORTS)/eco1_patch.txt

# The release's extracted wires time the nets that keep their pins
ECO1_START_SPEFS := ECO1_START_SPEF=$(RELEASE_BUILD)/6_final_slow.spef \
                    ECO1_START_SPEF_SLOW=$(RELEASE_BUILD)/6_final_slow.spef

$(ECO1_STAMPS)/5_patch_place: $(RELEASE_BUILD)/6_final.odb $(RELEASE_BUILD)/6_final_slow.spef \
        $(ECO1_BUILD)/5_patch_net.odb flow/eco1_place.py flow/eco1_common.py $(SDC_FUNC) $(SETUP) FORCE
	$(stamp)

$(ECO1_BUILD)/5_patch_place.odb: $(ECO1_STAMPS)/5_patch_place
	$(call run,env $(ECO1_ENV) ECO1_START=$(RELEASE_BUILD)/6_final.odb $(ECO1_START_SPEFS) \
	    ECO1_NETLIST=$(ECO1_BUILD)/5_patch_net.odb ECO1_PLACED=$@ ECO1_REPORT=$(ECO1_REPORTS)/eco1_place.txt \
	    openroad -python -no_init -exit flow/eco1_place.py,5_patch_place)
	@cat $(ECO1_REPORTS)/eco1_place.txt

$(ECO1_STAMPS)/5_patch_size: $(RELEASE_BUILD)/6_final.odb $(RELEASE_BUILD)/6_final_slow.spef \
        $(ECO1_BUILD)/5_patch_place.odb flow/eco1_size.py flow/eco1_common.py $(SDC_FUNC) $(SETUP) FORCE
	$(stamp)

$(ECO1_BUILD)/5_patch_size.odb: $(ECO1_STAMPS)/5_patch_size
	$(call run,env $(ECO1_ENV) ECO1_START=$(RELEASE_BUILD)/6_final.odb $(ECO1_START_SPEFS) \
	    ECO1_PLACED=$(ECO1_BUILD)/5_patch_place.odb ECO1_SIZED=$@ ECO1_REPORT=$(ECO1_REPORTS)/eco1_size.txt \
	    openroad -python -no_init -exit flow/eco1_size.py,5_patch_size)
	@cat $(ECO1_REPORTS)/eco1_size.txt

$(ECO1_STAMPS)/5_patch_route: $(RELEASE_BUILD)/6_final.odb $(ECO1_BUILD)/5_patch_size.odb flow/eco1_route.py FORCE
	$(stamp)

$(ECO1_BUILD)/5_patch.odb: $(ECO1_STAMPS)/5_patch_route
	$(call run,env $(ECO1_ENV) ECO1_START=$(RELEASE_BUILD)/6_final.odb ECO1_PLACED=$(ECO1_BUILD)/5_patch_size.odb \
	    ECO1_ROUTED=$@ ECO1_REPORT=$(ECO1_REPORTS)/eco1_route.txt ECO1_DRC=$(ECO1_REPORTS)/5_patch_drc.rpt \
	    ECO1_CONGESTION=$(ECO1_REPORTS)/5_patch_congestion.rpt \
	    openroad -python -no_init -exit flow/eco1_route.py,5_patch_route)
	@cat $(ECO1_REPORTS)/eco1_route.txt

$(ECO1_BUILD)/5_patch_slow.spef: $(ECO1_BUILD)/5_patch.odb flow/eco.tcl
	$(call run,ECO_STEP=extract ECO_INPUT=5_patch ECO_OUTPUT=5_patch $(ECO1_ROAD) flow/eco.tcl,5_patch_extract)

# ----------------------------------------------------------------------------
# Repair rounds, final database, GDS and views: the release's rules
# ----------------------------------------------------------------------------
ECO1_RESULTS := 6_final.gds layout.png reports/5_eco.txt reports/6_final_func_timing.txt \
                reports/6_final_shift_timing.txt reports/6_final_clock_insertion.txt

eco1-layout: $(ECO1_BUILD)/5_patch_slow.spef
	$(ECO1_MAKE) $(addprefix $(ECO1_BUILD)/,$(ECO1_RESULTS))

eco1-views: eco1-layout
	$(ECO1_MAKE) views

# The ECO's abstract and timing models are committed under its own name
eco1-update-views: eco1-views
	cp $(ECO1_BUILD)/views/$(DESIGN).lef views/$(DESIGN)_eco1.lef
	for corner in $(VIEW_CORNERS); do \
	    cp $(ECO1_BUILD)/views/$(DESIGN)_$$corner.lib views/$(DESIGN)_eco1_$$corner.lib; \
	done

# ----------------------------------------------------------------------------
# Sign-off of the ECO level
# ----------------------------------------------------------------------------
ECO1_SIGNOFF_OUT := build/signoff/$(DESIGN)_eco1
ECO1_SUMMARY     := $(ECO1_REPORTS)/signoff_summary.txt

# The check macro of flow/signoff.mk writes to SUMMARY and LOGS
signoff-eco1: private SUMMARY := $(ECO1_SUMMARY)
signoff-eco1: private LOGS    := $(ECO1_LOGS)
signoff-eco1:
	@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	@printf '%-18s %-6s %7s  %s\n' step result time log > $(SUMMARY)

	$(call check,$(MAKE) --no-print-directory eco1-layout,signoff_build)
	$(call check,$(MAKE) --no-print-directory eco1-views,signoff_views)

	$(call check,signoff run $(ECO1_CONFIG) --out $(ECO1_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS),signoff_run,^SIGNOFF PASS)
	@grep '^SIGNOFF ' $(LOGS)/signoff_run.log | tail -1 | cut -c1-160 | sed 's/^/    /' >> $(SUMMARY) || true

	$(call check,CHAIN_REPORT=$(ECO1_REPORTS)/scan_chains.txt scripts/scan_shift.sh $(ECO1_BUILD)/6_final.odb \
	    build/scan/eco1_final,scan_shift)
	$(call check,$(MAKE) --no-print-directory eco1-xprop,xprop)
	$(call check,python3 scripts/check_withdrawn.py --netlist $(ECO1_BUILD)/6_final.v --gds $(ECO1_BUILD)/6_final.gds,withdrawn)
	$(call check,CHECK_DB=$(ECO1_BUILD)/6_final.odb CHECK_REPORT=$(ECO1_REPORTS)/signoff_clock_insertion.txt \
	    $(ECO1_ROAD) scripts/clock_insertion.tcl,clock_insertion)
	$(call check,env $(ECO1_ENV) openroad -python -exit scripts/check_grid_current.py --lef $(TECH_LEF) \
	    --db $(ECO1_BUILD)/6_final.odb $(SUPPLY_NETS:%=$(ECO1_SIGNOFF_OUT)/ir/%.current.csv),grid_current)
	$(call check,env $(ECO1_ENV) openroad -python -exit scripts/check_outline.py --placed $(RELEASE_BUILD)/3_3_place.odb \
	    --final $(ECO1_BUILD)/6_final.odb,outline)

	@echo
	@cat $(SUMMARY)
	@awk '$$2 == "FAIL" { failed = 1 } END { exit failed }' $(SUMMARY)

endif
