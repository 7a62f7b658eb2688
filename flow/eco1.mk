# ============================================================================
# eco1.mk  Patched copy of release 1.0 for ECO 1
# ============================================================================
# Not part of make test or make signoff. Read after the Makefile, whose
# variables, stamps and run macro it uses:
#     make -f Makefile -f flow/eco1.mk test-eco1
# The layout stages of the ECO run the release's rules in a second make with
# BUILD pointed at the ECO's folder, which leaves these rules out.
ifndef ECO1_SUBMAKE
.PHONY: eco1-source eco1-synth eco1-xprop test-eco1

ECO1_BUILD  := build/$(DESIGN)_eco1
ECO1_SOURCE := $(ECO1_BUILD)/src
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_CONFIG := signoff/$(DESIGN)_eco1.toml

eco1-source: $(ECO1_SOURCE)/design.json
eco1-synth: $(ECO1_BUILD)/1_synth.v

$(ECO1_STAMPS)/% $(ECO1_BUILD)/1_synth.v: private LOGS    := $(ECO1_BUILD)/logs
$(ECO1_STAMPS)/% $(ECO1_BUILD)/1_synth.v: private REPORTS := $(ECO1_BUILD)/reports

# ----------------------------------------------------------------------------
# Source copy with the ECO patches
# ----------------------------------------------------------------------------
# Patches are applied in this order, each only if it exists
ECO1_PATCHES := $(foreach part,model rtl tb,$(wildcard eco/$(part).patch))
ECO1_COPIED  := rtl model tb tests/cases
ECO1_INPUTS  := $(sort $(shell find $(ECO1_COPIED) -type f ! -path '*/__pycache__/*')) design.json

$(ECO1_STAMPS)/source: $(ECO1_PATCHES) $(ECO1_INPUTS) flow/eco1.mk FORCE
	$(stamp)

# The copy is built aside and moved in whole, so that a patch that fails
# leaves no design.json that looks up to date.
$(ECO1_SOURCE)/design.json: $(ECO1_STAMPS)/source
	@echo "eco1 source: $(or $(ECO1_PATCHES),no patches)"
	@rm -rf $(ECO1_SOURCE).new
	@mkdir -p $(ECO1_SOURCE).new/tests
	@cp -r rtl model tb design.json $(ECO1_SOURCE).new/
	@cp -r tests/cases $(ECO1_SOURCE).new/tests/
	@for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SOURCE).new -p1 -s --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@sed -E -i 's#"((rtl|model|tb)/|tests/cases[/"])#"$(ECO1_SOURCE)/\1#g' $(ECO1_SOURCE).new/design.json
	@python3 -m json.tool $(ECO1_SOURCE).new/design.json > /dev/null
	@rm -rf $(ECO1_SOURCE)
	@mv $(ECO1_SOURCE).new $(ECO1_SOURCE)

# ----------------------------------------------------------------------------
# Synthesis of the copy, the ECO's reference netlist
# ----------------------------------------------------------------------------
$(ECO1_BUILD)/macros.tcl: flow/macros.py FORCE
	@mkdir -p $(@D)
	@python3 flow/macros.py $@.new
	$(write_if_changed)

$(ECO1_BUILD)/rtl.f: $(ECO1_SOURCE)/design.json FORCE
	@printf '%s\n' $(abspath $(ECO1_SOURCE))/rtl/*.sv | LC_ALL=C sort > $@.new
	$(write_if_changed)

# A patch changes the copy's RTL without changing its file list
$(ECO1_BUILD)/rtl.sha256: $(ECO1_SOURCE)/design.json FORCE
	@cd $(ECO1_SOURCE) && sha256sum rtl/*.sv > $(abspath $@).new
	$(write_if_changed)

$(ECO1_STAMPS)/synth: $(ECO1_BUILD)/rtl.f $(ECO1_BUILD)/rtl.sha256 flow/synth.tcl flow/abc_speed.script \
        $(ECO1_BUILD)/macros.tcl FORCE
	$(stamp)

YOSYS_ECO1 := env $(FLOW_ENV) BUILD_DIR=$(ECO1_BUILD) RTL_FILES=$(ECO1_BUILD)/rtl.f yosys

$(ECO1_BUILD)/1_synth.v: $(ECO1_STAMPS)/synth
	$(call run,$(YOSYS_ECO1) -c flow/synth.tcl,1_synth)
	@cat $(ECO1_BUILD)/reports/synth_cells.txt

# ----------------------------------------------------------------------------
# Reset check and bench of the copy
# ----------------------------------------------------------------------------
eco1-xprop: $(ECO1_SOURCE)/design.json
	scripts/xprop.sh $(ECO1_SOURCE)/rtl $(ECO1_BUILD)/xprop

test-eco1: $(ECO1_SOURCE)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/ci_eco1 -j $(THREADS)

endif
