# ============================================================================
# init_busy_slack.tcl  Setup slack from u_scheduler.init_busy, slow corner
# ============================================================================
# STA_DB=DATABASE STA_SPEF_SLOW=SPEF STA_SPEF_FAST=SPEF, with the flow's
# environment (BUILD_DIR, FLOW_DIR, THREADS, SDC_FUNC):
#   openroad -no_init -exit scripts/init_busy_slack.tcl
# Prints the worst setup slack of the paths from init_busy at the slow
# corner on the extracted wires, with its endpoint, then the design's WNS
# and TNS. Review finding E-2 asks for it before and after ECO 1.
source $::env(FLOW_DIR)/setup.tcl
define_corners slow fast
read_corner_libraries slow slow
read_corner_libraries fast fast
read_db $::env(STA_DB)
set_wire_models {slow fast}
read_constraints $::env(SDC_FUNC) 1
unset_case_analysis [get_ports {scan_en test_mode}]
read_spef -corner slow $::env(STA_SPEF_SLOW)
read_spef -corner fast $::env(STA_SPEF_FAST)
set paths [find_timing_paths -from [get_pins u_scheduler.init_busy*/CLK] -path_delay max -corner slow \
    -group_path_count 1]
if {[llength $paths] == 0} {
    error "no path from u_scheduler.init_busy"
}
set path [lindex $paths 0]
puts "INIT_BUSY slow setup slack [format %.3f [get_property $path slack]] endpoint\
    [get_full_name [get_property $path endpoint]]"
report_wns -digits 3
report_tns -digits 2
