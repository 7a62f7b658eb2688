# ============================================================================
# route.tcl  Global route, antennas, fill and detailed route
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Detailed route, from the saved global route and its guides
# ----------------------------------------------------------------------------
# The router stops after 16 iterations. In run 6 it was down to two Metal2
# spacing markers after 12 and made no progress in the next four, each of
# its stubborn-tile passes taking 4 to 5 minutes.
if {$::env(ROUTE_STEP) eq "detail"} {
    read_db $build_dir/5_1_grt.odb
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 16 -verbose 1

    # Antennas after the detailed route
    # The global route's repair left 62 nets over the ratio in run 6, because
    # the detailed router's layer choice differs from the guides'. Diodes are
    # added on the routed nets and only those nets are routed again
    # (flow/diodes.tcl).
    source $flow_dir/diodes.tcl
    repair_routed_antennas $report_dir/5_route_drc.rpt 4
    check_antennas -report_file $report_dir/5_route_antenna.rpt
    write_db $build_dir/5_route.odb
    exit
}

read_db $build_dir/4_cts.odb
define_corners slow fast
read_corner_libraries slow slow
read_corner_libraries fast fast
set_wire_models {slow fast}
read_constraints $::env(SDC_FUNC) 1
set_repair_limits
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals and clocks stay on Metal1 to Metal5, with Metal1 for pin access
# only. TopMetal1 carries the grid and TopMetal2 is left to the chip. The
# tracks are those that the floorplan made (0.48 um across, 0.42 um up).
#
# The global router blocks the top routing layer over any macro that has
# obstructions on the layer below it. With Metal5 on top, that closed Metal5
# over every SRAM, which is the one layer that crosses them. TopMetal1 is
# therefore the router's top layer, with all of its capacity taken away, and
# the detailed router stops at Metal5.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# Metal2 is left partly empty for pin access. The adjustments are lighter
# than usual, because nets from one channel to another or to a band have
# only Metal2 and Metal4 in the column gap and the west strip to cross by.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# global_route stops with an error while any overflow remains, so that an
# overflowed design never reaches the detailed router
global_route -congestion_iterations 100 \
    -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Scan paths are repaired with the functional ones, as at placement
free_test_inputs
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.08

# A diode beside each SRAM input and each gate that an SRAM output drives
# (flow/diodes.tcl), placed before the nets are routed for the detailed
# router. It comes after repair, because the repair limits count a diode as
# a load of fanout 1, where the Liberty limit that sign-off holds leaves
# antenna diodes aside: on the clock tree's database, with a diode at each
# SRAM pin, 68 nets that fan out to SRAM pins read a fanout of 10 to 16.
source $flow_dir/diodes.tcl
file delete $report_dir/5_1_macro_diodes.txt
set added [add_macro_diodes]
detailed_placement
report_macro_diodes $report_dir/5_1_macro_diodes.txt "after repair at global route" $added
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
foreach scene {slow fast} {
    foreach side {max min} {
        puts [format "global route: %-5s %-4s worst slack %8.3f ns" $scene $side \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
    }
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The guides judge a net before the detailed router chooses its layers. With
# a margin of 20% run 6 left 62 nets over the ratio after the detailed route,
# so the margin is 40%, and the detailed route step repairs what is left.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40
check_antennas -report_file $report_dir/5_1_antenna.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells only, because the decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# The detailed router takes its layers from the block, so the top layer is
# brought down from the global router's TopMetal1 to Metal5 in the next step
write_db $build_dir/5_1_grt.odb
