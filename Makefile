# ============================================================================
# Makefile  Implementation flow of grouse_mle
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN        := grouse_mle
BUILD         := build/$(DESIGN)
STAMPS        := $(BUILD)/stamps
LOGS          := $(BUILD)/logs
REPORTS       := $(BUILD)/reports

THREADS       ?= 8
PLACE_DENSITY ?= 0.60
PDK_ROOT      ?= /opt/pdk
FLOW_HOME     ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

RTL       := $(sort $(wildcard rtl/*.sv))
SDC_FUNC  := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
SETUP     := flow/setup.tcl $(BUILD)/macros.tcl

FLOW_ENV := BUILD_DIR=$(BUILD) FLOW_DIR=flow RTL_FILES=$(BUILD)/rtl.f THREADS=$(THREADS) \
            SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) PLACE_DENSITY=$(PLACE_DENSITY) TMPDIR=/tmp
OPENROAD := env $(FLOW_ENV) openroad -no_init -exit
PYROAD   := env $(FLOW_ENV) openroad -python -exit
YOSYS    := env $(FLOW_ENV) yosys

.PHONY: all synth floorplan place reports ci-place check-cases clean FORCE
all: reports

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb

place: $(BUILD)/3_3_place.odb
	$(PYROAD) scripts/check_floorplan.py $< --scan --legal
reports: $(REPORTS)/3_3_place_func_summary.txt $(REPORTS)/3_3_place_shift_summary.txt

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hash of its prerequisites' contents and of its settings,
# and is rewritten only when that hash changes. Each stage depends on its
# stamp, so a touched file with the same content redoes nothing.
define stamp
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define write_if_changed
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one step with its log, show the log's end on failure and the run time
define run
	@echo "$(2)"
	@start=$$(date +%s); \
	$(1) > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

FORCE:

.SECONDARY:

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
$(BUILD)/macros.tcl: flow/macros.py FORCE
	@mkdir -p $(@D)
	@python3 flow/macros.py $@.new
	$(write_if_changed)

$(BUILD)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(RTL)) > $@.new
	$(write_if_changed)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(STAMPS)/synth: $(RTL) $(BUILD)/rtl.f flow/synth.tcl flow/abc_speed.script $(BUILD)/macros.tcl FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run,$(YOSYS) -c flow/synth.tcl,1_synth)
	@cat $(REPORTS)/synth_cells.txt

# ----------------------------------------------------------------------------
# Floorplan, scan replacement and power grid
# ----------------------------------------------------------------------------
$(STAMPS)/floorplan: $(BUILD)/1_synth.v flow/floorplan.tcl $(SETUP) FORCE
	$(stamp)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)

$(STAMPS)/scan_replace: $(BUILD)/2_1_floorplan.odb flow/scan.tcl $(SETUP) FORCE
	$(stamp)

$(BUILD)/2_2_scan.odb: $(STAMPS)/scan_replace
	$(call run,SCAN_STEP=replace $(OPENROAD) flow/scan.tcl,2_2_scan)

$(STAMPS)/pdn: $(BUILD)/2_2_scan.odb flow/pdn.tcl $(SETUP) FORCE
	$(stamp)

$(BUILD)/2_3_pdn.odb: $(STAMPS)/pdn
	$(call run,$(OPENROAD) flow/pdn.tcl,2_3_pdn)

# ----------------------------------------------------------------------------
# Placement and scan stitching
# ----------------------------------------------------------------------------
$(STAMPS)/global: SETTINGS = density $(PLACE_DENSITY)
$(STAMPS)/global: $(BUILD)/2_3_pdn.odb flow/place.tcl $(SDC_FUNC) $(SETUP) FORCE
	$(stamp)

$(BUILD)/3_1_global.odb: $(STAMPS)/global
	$(call run,PLACE_STEP=global $(OPENROAD) flow/place.tcl,3_1_global)

$(STAMPS)/scan_stitch: $(BUILD)/3_1_global.odb flow/scan.tcl $(SDC_FUNC) $(SETUP) FORCE
	$(stamp)

$(BUILD)/3_2_scan.odb: $(STAMPS)/scan_stitch
	$(call run,SCAN_STEP=stitch $(OPENROAD) flow/scan.tcl,3_2_scan)
	@cat $(REPORTS)/scan_chains.txt

$(STAMPS)/detail: $(BUILD)/3_2_scan.odb flow/place.tcl $(SDC_FUNC) $(SETUP) FORCE
	$(stamp)

$(BUILD)/3_3_place.odb: $(STAMPS)/detail
	$(call run,PLACE_STEP=detail $(OPENROAD) flow/place.tcl,3_3_place)

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------
$(STAMPS)/report_%: $(BUILD)/%.odb flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SETUP) FORCE
	$(stamp)

$(REPORTS)/%_func_summary.txt $(REPORTS)/%_shift_summary.txt: $(STAMPS)/report_%
	$(call run,REPORT_STAGE=$* REPORT_MODE=func $(OPENROAD) flow/report.tcl,$*_func_report)
	$(call run,REPORT_STAGE=$* REPORT_MODE=shift $(OPENROAD) flow/report.tcl,$*_shift_report)
	@cat $(REPORTS)/$*_func_summary.txt

# ----------------------------------------------------------------------------
# CI: the flow through global placement and its checks
# ----------------------------------------------------------------------------
# Fails on a constraint that names nothing, an unconstrained endpoint, an
# illegal macro, an unconnected supply pin, a missed floorplan or scan target
# and a netlist that holds the withdrawn macro.
ci-place: $(REPORTS)/3_2_scan_func_summary.txt
	! grep -H -E '\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $(LOGS)/3_2_scan_*_report.log
	for mode in func shift; do \
	    if [ -s $(REPORTS)/3_2_scan_$${mode}_check_setup.rpt ]; then \
	        cat $(REPORTS)/3_2_scan_$${mode}_check_setup.rpt; exit 1; \
	    fi; \
	done
	$(PYROAD) scripts/check_floorplan.py $(BUILD)/3_2_scan.odb --scan
	python3 scripts/check_withdrawn.py --netlist $(BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# Bad inputs that the checks must reject
# ----------------------------------------------------------------------------
WITHDRAWN_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds

check-cases: $(BUILD)/3_2_scan.odb
	@mkdir -p $(BUILD)/cases
	CASE_INPUT=$(BUILD)/3_2_scan.odb CASE_OUTPUT=$(BUILD)/cases/bad_floorplan.odb \
	    $(OPENROAD) tests/cases/flow/bad_floorplan.tcl > $(LOGS)/bad_floorplan.log 2>&1
	! $(PYROAD) scripts/check_floorplan.py $(BUILD)/cases/bad_floorplan.odb --scan
	! python3 scripts/check_withdrawn.py --netlist tests/cases/flow/withdrawn_macro.v
	! python3 scripts/check_withdrawn.py --netlist $(BUILD)/1_synth.v --gds $(WITHDRAWN_GDS)

# ----------------------------------------------------------------------------
# Picture of the placed block, committed as doc/images/grouse_mle_placed.png
# ----------------------------------------------------------------------------
.PHONY: picture
picture: $(BUILD)/3_3_place.odb scripts/placement_image.py
	$(PYROAD) scripts/placement_image.py $< $(BUILD)/placed.png
	cp $(BUILD)/placed.png doc/images/grouse_mle_placed.png

# ----------------------------------------------------------------------------
# Back end: clock tree, routing, final views
# ----------------------------------------------------------------------------
include flow/eco.mk
include flow/back_end.mk
include flow/signoff.mk

# ----------------------------------------------------------------------------
# Project tests, the CI command
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: test test-function test-early
test: test-function xprop ci-place check-cases check-signoff-cases check-antenna-cases test-early

test-function:
	python3 model/gen_cases.py --check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci_function -j $(THREADS)

test-early: $(BUILD)/3_2_scan.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_2_scan.odb \
	    --out build/signoff/ci_early -j $(THREADS)

# Scan flush of the placed netlist and the reset check of the RTL, with the
# bad inputs that each must reject
.PHONY: scan-shift xprop xprop-elaborated check-sim-cases
scan-shift:
	scripts/scan_shift.sh $(BUILD)/3_3_place.odb build/scan

xprop:
	scripts/xprop.sh rtl build/xprop/source

xprop-elaborated:
	scripts/xprop.sh --elaborated rtl build/xprop/elaborated

check-sim-cases:
	@mkdir -p build/scan/cases
	CASE_INPUT=$(BUILD)/3_3_place.odb CASE_OUTPUT=build/scan/cases/skip_flop.odb \
	    CHAIN_REPORT=$(REPORTS)/scan_chains.txt \
	    $(OPENROAD) tests/cases/scan/skip_flop.tcl > build/scan/cases/skip_flop.log 2>&1
	! scripts/scan_shift.sh build/scan/cases/skip_flop.odb build/scan/cases/skip_flop
	python3 tests/cases/xprop/drop_reset.py rtl build/xprop/cases/drop_reset/rtl
	! scripts/xprop.sh --elaborated build/xprop/cases/drop_reset/rtl build/xprop/cases/drop_reset/elaborated

clean:
	rm -rf $(BUILD)
