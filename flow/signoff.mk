# ============================================================================
# signoff.mk  Hand-off views and the full sign-off run
# ============================================================================
# Included from the Makefile, whose variables and run macro it uses
.PHONY: views signoff check-signoff-cases antenna-gds check-antenna-cases

TECH_LEF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
SIGNOFF_OUT  := build/signoff/$(DESIGN)
SUMMARY      := $(REPORTS)/signoff_summary.txt
SUPPLY_NETS  := VDD VSS

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func shift
VIEW_FILES   := $(addprefix $(VIEWS)/$(DESIGN), .gds .lef .v _supply.v .spef _pins.txt) \
                $(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc) $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib)
COMMITTED_VIEWS := $(DESIGN).lef $(VIEW_CORNERS:%=$(DESIGN)_%.lib)

.PHONY: update-views
views: $(VIEW_FILES)
	python3 scripts/check_withdrawn.py --netlist $(VIEWS)/$(DESIGN).v --gds $(VIEWS)/$(DESIGN).gds

# Copies the abstract and the timing models into views/ for a release
update-views: views
	cp $(COMMITTED_VIEWS:%=$(VIEWS)/%) views/

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_supply.v $(VIEWS)/$(DESIGN).spef \
$(VIEWS)/$(DESIGN)_pins.txt &: $(BUILD)/6_final.odb flow/views.tcl $(SETUP)
	@mkdir -p $(VIEWS) $(LOGS)
	$(call run,VIEW_STEP=abstract $(OPENROAD) flow/views.tcl,views_abstract)

# Each corner in an OpenROAD run of its own
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).spef $(BUILD)/6_final.odb flow/views.tcl $(SDC_FUNC) $(SETUP)
	$(call run,VIEW_STEP=timing VIEW_CORNER=$* $(OPENROAD) flow/views.tcl,views_timing_$*)

$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc \
        $(VIEWS)/$(DESIGN).spef $(BUILD)/6_final.odb flow/views.tcl $(SETUP)
	$(call run,VIEW_STEP=constraints VIEW_MODE=$* $(OPENROAD) flow/views.tcl,views_constraints_$*)

$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------
# The flow to GDS without the insertion report, which is a step of its own
FINAL_RESULTS := $(BUILD)/6_final.gds $(BUILD)/layout.png $(REPORTS)/5_eco.txt \
                 $(REPORTS)/6_final_func_timing.txt $(REPORTS)/6_final_shift_timing.txt
SIGNOFF_FLAGS ?=

# One step with its log and a line in the summary. A step fails on a non-zero
# exit, or when its log lacks the pattern given as the third argument. The
# next step runs in either case.
define check
	@echo "$(2)"
	@start=$$(date +%s); \
	if $(1) > $(LOGS)/$(2).log 2>&1 $(if $(3),&& grep -q '$(3)' $(LOGS)/$(2).log); then \
	    result=pass; \
	else \
	    result=FAIL; tail -20 $(LOGS)/$(2).log; \
	fi; \
	printf '%-18s %-6s %7s  %s\n' $(2) $$result "$$(( $$(date +%s) - start )) s" $(LOGS)/$(2).log >> $(SUMMARY)
endef

signoff:
	@mkdir -p $(LOGS) $(REPORTS)
	@printf '%-18s %-6s %7s  %s\n' step result time log > $(SUMMARY)

	$(call check,$(MAKE) --no-print-directory $(FINAL_RESULTS),signoff_build)
	$(call check,$(MAKE) --no-print-directory views,signoff_views)

	$(call check,signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS),signoff_run,^SIGNOFF PASS)
	@grep '^SIGNOFF ' $(LOGS)/signoff_run.log | tail -1 | cut -c1-160 | sed 's/^/    /' >> $(SUMMARY) || true

	$(call check,CHAIN_REPORT=$(REPORTS)/scan_chains.txt scripts/scan_shift.sh $(BUILD)/6_final.odb build/scan/final,scan_shift)
	$(call check,$(MAKE) --no-print-directory xprop,xprop)
	$(call check,python3 scripts/check_withdrawn.py --netlist $(BUILD)/6_final.v --gds $(BUILD)/6_final.gds,withdrawn)
	$(call check,CHECK_DB=$(BUILD)/6_final.odb CHECK_REPORT=$(REPORTS)/signoff_clock_insertion.txt \
	    $(OPENROAD) scripts/clock_insertion.tcl,clock_insertion)
	$(call check,$(PYROAD) scripts/check_grid_current.py --lef $(TECH_LEF) --db $(BUILD)/6_final.odb \
	    $(SUPPLY_NETS:%=$(SIGNOFF_OUT)/ir/%.current.csv),grid_current)
	$(call check,$(PYROAD) scripts/check_outline.py --placed $(BUILD)/3_3_place.odb \
	    --final $(BUILD)/6_final.odb,outline)
	$(call check,python3 scripts/antenna_gds.py --gds $(BUILD)/6_final.gds --top $(DESIGN) \
	    --out build/antenna/final --threads $(THREADS),antenna_gds,^PASS no antenna item)

	@echo
	@cat $(SUMMARY)
	@awk '$$2 == "FAIL" { failed = 1 } END { exit failed }' $(SUMMARY)

# ----------------------------------------------------------------------------
# Antenna ratios in the GDS, with the SRAMs' own metal and gates
# ----------------------------------------------------------------------------
# Stands in for the part of the antenna rule that the sign-off command's
# check_antennas does not see (scripts/antenna_gds.py)
antenna-gds: $(BUILD)/6_final.gds
	python3 scripts/antenna_gds.py --gds $< --top $(DESIGN) --out build/antenna/final --threads $(THREADS)

# A gate with a Metal2 plate and no diode, the same with a diode joined only
# through Metal3, which must both fail, and with the diode joined on Metal2,
# which must pass
ANTENNA_CASES := build/antenna/cases

check-antenna-cases:
	python3 tests/cases/flow/antenna_cases.py $(ANTENNA_CASES)
	for case in bad high; do \
	    if python3 scripts/antenna_gds.py --gds $(ANTENNA_CASES)/$$case.gds --top antenna_case \
	            --out $(ANTENNA_CASES)/$$case --threads 2 > $(ANTENNA_CASES)/$$case.txt 2>&1; then \
	        echo "antenna check passed the bad case $$case"; exit 1; \
	    fi; \
	    grep 'FAIL gate at .*Ant.b_Metal2' $(ANTENNA_CASES)/$$case.txt; \
	done
	python3 scripts/antenna_gds.py --gds $(ANTENNA_CASES)/good.gds --top antenna_case \
	    --out $(ANTENNA_CASES)/good --threads 2

# ----------------------------------------------------------------------------
# Bad inputs that the grid current and outline checks must reject
# ----------------------------------------------------------------------------
GRID_CASES := tests/cases/flow/grid_current

check-signoff-cases: $(BUILD)/3_2_scan.odb
	@mkdir -p $(BUILD)/cases $(LOGS)
	CASE_OUTPUT=$(BUILD)/cases/grid_current.odb $(OPENROAD) tests/cases/flow/grid_current.tcl \
	    > $(LOGS)/grid_current_case.log 2>&1
	$(PYROAD) scripts/check_grid_current.py --lef $(TECH_LEF) --db $(BUILD)/cases/grid_current.odb \
	    $(GRID_CASES)/good/VDD.current.csv
	! $(PYROAD) scripts/check_grid_current.py --lef $(TECH_LEF) --db $(BUILD)/cases/grid_current.odb \
	    $(GRID_CASES)/over/VDD.current.csv > $(BUILD)/cases/grid_over.txt 2>&1
	grep 'on Metal5 over the limit' $(BUILD)/cases/grid_over.txt
	! $(PYROAD) scripts/check_grid_current.py --lef $(TECH_LEF) --db $(BUILD)/cases/grid_current.odb \
	    $(GRID_CASES)/garbled/VDD.current.csv > $(BUILD)/cases/grid_garbled.txt 2>&1
	grep 'line not read' $(BUILD)/cases/grid_garbled.txt
	! $(PYROAD) scripts/check_grid_current.py --lef $(TECH_LEF) --db $(BUILD)/cases/grid_current.odb \
	    $(GRID_CASES)/unmatched/VDD.current.csv > $(BUILD)/cases/grid_unmatched.txt 2>&1
	grep 'no Via4 via of VDD' $(BUILD)/cases/grid_unmatched.txt

	CASE_INPUT=$(BUILD)/3_2_scan.odb CASE_OUTPUT=$(BUILD)/cases/stretched_die.odb \
	    $(OPENROAD) tests/cases/flow/stretched_die.tcl > $(LOGS)/stretched_die.log 2>&1
	! $(PYROAD) scripts/check_outline.py --placed $(BUILD)/cases/stretched_die.odb --final $(BUILD)/3_2_scan.odb \
	    > $(BUILD)/cases/stretched_die.txt 2>&1
	grep 'FAIL die aspect' $(BUILD)/cases/stretched_die.txt
	grep 'FAIL die width .* as placed' $(BUILD)/cases/stretched_die.txt

	CASE_INPUT=$(BUILD)/3_2_scan.odb CASE_OUTPUT=$(BUILD)/cases/shrunk_core.odb \
	    $(OPENROAD) tests/cases/flow/shrunk_core.tcl > $(LOGS)/shrunk_core.log 2>&1
	! $(PYROAD) scripts/check_outline.py --placed $(BUILD)/cases/shrunk_core.odb --final $(BUILD)/3_2_scan.odb \
	    > $(BUILD)/cases/shrunk_core.txt 2>&1
	grep 'FAIL utilisation as placed' $(BUILD)/cases/shrunk_core.txt
	$(PYROAD) scripts/check_outline.py --placed $(BUILD)/3_2_scan.odb --final $(BUILD)/cases/shrunk_core.odb
