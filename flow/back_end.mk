# ============================================================================
# back_end.mk  Clock tree, routing and final views of grouse_mle
# ============================================================================
# Included from the Makefile, whose variables, stamps and run macro it uses
KLAYOUT := env PDK_ROOT=$(PDK_ROOT) klayout -zz

.PHONY: cts route finish check-clock-cases

cts: $(REPORTS)/4_cts_clock_insertion.txt
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.gds $(BUILD)/layout.png $(REPORTS)/6_final_clock_insertion.txt \
        $(REPORTS)/6_final_func_timing.txt $(REPORTS)/6_final_shift_timing.txt
	@cat $(REPORTS)/6_final_size.txt $(REPORTS)/6_final_func_timing.txt $(REPORTS)/6_final_shift_timing.txt

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
$(STAMPS)/cts: $(BUILD)/3_3_place.odb flow/cts.tcl $(SDC_FUNC) $(SETUP) FORCE
	$(stamp)

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(call run,$(OPENROAD) flow/cts.tcl,4_cts)

$(REPORTS)/4_cts_clock_insertion.txt: $(BUILD)/4_cts.odb scripts/clock_insertion.tcl
	$(call run,CHECK_DB=$< CHECK_REPORT=$@ $(OPENROAD) scripts/clock_insertion.tcl,4_cts_clock_insertion)
	@cat $@

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
$(STAMPS)/route: $(BUILD)/4_cts.odb flow/route.tcl flow/diodes.tcl $(SDC_FUNC) $(SETUP) FORCE
	$(stamp)

$(BUILD)/5_1_grt.odb: $(STAMPS)/route
	$(call run,ROUTE_STEP=global $(OPENROAD) flow/route.tcl,5_1_grt)

$(STAMPS)/detail_route: $(BUILD)/5_1_grt.odb flow/route.tcl flow/diodes.tcl $(SETUP) FORCE
	$(stamp)

$(BUILD)/5_route.odb: $(STAMPS)/detail_route
	$(call run,ROUTE_STEP=detail $(OPENROAD) flow/route.tcl,5_route)

# ----------------------------------------------------------------------------
# Final views, GDS and picture
# ----------------------------------------------------------------------------
# 6_final.odb stands for the DEF, netlist and SPEF written with it
$(STAMPS)/final: $(BUILD)/$(ECO_FINAL).odb flow/finish.tcl $(SETUP) FORCE
	$(stamp)

$(BUILD)/6_final.odb: $(STAMPS)/final
	$(call run,FINISH_STEP=views FINISH_INPUT=$(ECO_FINAL) $(OPENROAD) flow/finish.tcl,6_final)

$(STAMPS)/gds: $(BUILD)/6_final.odb scripts/stream_gds.py FORCE
	$(stamp)

$(BUILD)/6_final.gds: $(STAMPS)/gds
	$(call run,$(KLAYOUT) -r scripts/stream_gds.py -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@,6_final_gds)

$(BUILD)/layout.png: $(BUILD)/6_final.gds scripts/layout_image.py
	$(call run,$(KLAYOUT) -r scripts/layout_image.py -rd gds_file=$< -rd png_file=$@,layout_image)

# ----------------------------------------------------------------------------
# Reports on the routed block
# ----------------------------------------------------------------------------
$(REPORTS)/6_final_%_timing.txt: $(BUILD)/6_final.odb flow/finish.tcl $(SDC_FUNC) $(SDC_SHIFT)
	$(call run,FINISH_STEP=report REPORT_MODE=$* $(OPENROAD) flow/finish.tcl,6_final_$*_report)

$(REPORTS)/6_final_clock_insertion.txt: $(BUILD)/6_final.odb scripts/clock_insertion.tcl
	$(call run,CHECK_DB=$< CHECK_REPORT=$@ $(OPENROAD) scripts/clock_insertion.tcl,6_final_clock_insertion)
	@cat $@

# ----------------------------------------------------------------------------
# Bad input that the insertion check must reject
# ----------------------------------------------------------------------------
check-clock-cases: $(BUILD)/4_cts.odb
	@mkdir -p $(BUILD)/cases
	CASE_INPUT=$(BUILD)/4_cts.odb CASE_OUTPUT=$(BUILD)/cases/late_clock.odb \
	    $(OPENROAD) tests/cases/flow/late_clock.tcl > $(LOGS)/late_clock.log 2>&1
	! CHECK_DB=$(BUILD)/cases/late_clock.odb CHECK_REPORT=$(BUILD)/cases/late_clock.txt \
	    $(OPENROAD) scripts/clock_insertion.tcl > $(LOGS)/late_clock_check.log 2>&1
	grep -A12 '^sinks' $(BUILD)/cases/late_clock.txt
