# ============================================================================
# report.tcl  Slow and fast corner timing of one mode
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(REPORT_MODE)
set stage $::env(REPORT_STAGE)
read_db $build_dir/$stage.odb

define_corners slow fast
read_corner_libraries slow slow
read_corner_libraries fast fast
set_wire_models {slow fast}

# The mode's own constraints, derates and uncertainties as written. Stages
# from the clock tree on (4_*) time propagated clocks.
read_constraints $::env(SDC_[string toupper $mode]) [expr {[string index $stage 0] >= 4}]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set prefix $report_dir/${stage}_$mode
set summary [open ${prefix}_summary.txt w]
puts $summary [format "%-8s %-6s %10s %10s" corner check "WNS ns" "TNS ns"]
foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        puts $summary [format "%-8s %-6s %10.3f %10.3f" $corner $check \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]]
    }
}

puts $summary ""
set block [ord::get_db_block]
set counts [dict create macros 0 cells 0 flops 0 "clock gates" 0 buffers 0 "tie cells" 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    switch -glob $name {
        sg13g2_sdf* - sg13g2_df* { dict incr counts flops }
        sg13g2_slgcp* { dict incr counts "clock gates" }
        sg13g2_buf_* { dict incr counts buffers }
        sg13g2_tie* { dict incr counts "tie cells" }
    }
}
dict for {kind count} $counts {
    puts $summary [format "%-28s %8d" $kind $count]
}
set dbu [$block getDbUnitsPerMicron]
puts $summary [format "%-28s %8.0f" "cell area um2" [expr {$cell_area / $dbu / $dbu}]]
close $summary

# ----------------------------------------------------------------------------
# Paths and checks
# ----------------------------------------------------------------------------
report_checks -scenes slow -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 > ${prefix}_slow_setup.rpt
report_checks -scenes slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 3 > ${prefix}_slow_setup_endpoints.rpt
report_checks -scenes fast -path_delay min -group_path_count 30 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 > ${prefix}_fast_hold.rpt
report_checks -scenes slow -path_delay min -group_path_count 10 -digits 3 > ${prefix}_slow_hold.rpt
report_checks -scenes fast -path_delay max -group_path_count 10 -digits 3 > ${prefix}_fast_setup.rpt

report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks > ${prefix}_check_setup.rpt

puts [read [open ${prefix}_summary.txt]]
