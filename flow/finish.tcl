# ============================================================================
# finish.tcl  Final views, parasitics and sign-off timing reports
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

define_corners slow fast
read_corner_libraries slow slow
read_corner_libraries fast fast

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The database and the DEF are written before extraction, which drops the
# router's patches
if {$::env(FINISH_STEP) eq "views"} {
    # The last round of the ECO stage
    read_db $build_dir/$::env(FINISH_INPUT).odb
    set block [ord::get_db_block]

    write_db  $build_dir/6_final.odb
    write_def $build_dir/6_final.def

    set fill_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match sg13g2_fill_* [$master getName]]} {
                lappend fill_masters [$master getName]
            }
        }
    }
    write_verilog -remove_cells $fill_masters $build_dir/6_final.v

    reset_cut_resistance
    define_process_corner -ext_model_index 0 extraction
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build_dir/6_final.spef
    write_corner_spefs $build_dir/6_final.spef

    # Size of the routed block
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set counts [dict create cells 0 fill 0 "antenna diodes" 0 "clock buffers" 0 "hold and repair buffers" 0 macros 0]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict incr counts macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[string match sg13g2_fill_* [$master getName]]} {
            dict incr counts fill
            continue
        }
        dict incr counts cells
        set cell_area [expr {$cell_area + $area}]
        switch -glob [$inst getName] {
            clock_trunk_* - clock_leaf_* - clock_rank_* - clock_split_* - clkbuf_* - clkload* {
                dict incr counts "clock buffers"
            }
            hold* - rebuffer* - split* - buffer* { dict incr counts "hold and repair buffers" }
        }
        if {[string match sg13g2_antennanp [$master getName]]} {
            dict incr counts "antenna diodes"
        }
    }

    # Markers that the last detailed route left
    set markers 0
    set drc_report $report_dir/$::env(FINISH_INPUT)_drc.rpt
    if {[file exists $drc_report]} {
        set drc [open $drc_report]
        foreach line [split [read $drc] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            }
        }
        close $drc
    }

    set summary [open $report_dir/6_final_size.txt w]
    dict for {kind count} $counts {
        puts $summary [format "%-28s %10d" $kind $count]
    }
    puts $summary [format "%-28s %10.0f" "cell area um2" $cell_area]
    puts $summary [format "%-28s %10.0f" "macro area um2" $macro_area]
    puts $summary [format "%-28s %10.0f" "core area um2" $core_area]
    puts $summary [format "%-28s %10.1f" "utilisation %" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    puts $summary [format "%-28s %10d" "router DRC markers" $markers]
    close $summary
    puts [read [open $report_dir/6_final_size.txt]]
}

# ----------------------------------------------------------------------------
# Timing of one mode
# ----------------------------------------------------------------------------
if {$::env(FINISH_STEP) eq "report"} {
    set mode $::env(REPORT_MODE)
    read_db $build_dir/6_final.odb
    set_wire_models {slow fast}
    read_constraints $::env(SDC_[string toupper $mode]) 1
    read_spef -corner slow $build_dir/6_final_slow.spef
    read_spef -corner fast $build_dir/6_final_fast.spef

    set prefix $report_dir/6_final_$mode
    file delete ${prefix}_groups.rpt
    set summary [open ${prefix}_timing.txt w]
    puts $summary [format "%-8s %-6s %10s %10s" corner check "WNS ns" "TNS ns"]
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            set scene [sta::find_scene $corner]
            puts $summary [format "%-8s %-6s %10.3f %10.3f" $corner $check \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    close $summary

    report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 > ${prefix}_slow_setup.rpt
    report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 > ${prefix}_fast_hold.rpt
    report_checks -scenes slow -path_delay min -group_path_count 10 -digits 3 > ${prefix}_slow_hold.rpt
    report_checks -scenes fast -path_delay max -group_path_count 10 -digits 3 > ${prefix}_fast_setup.rpt
    # Worst endpoint of each path group, which keeps recovery and removal
    # (asynchronous) apart. The enable checks of the clock gates are the
    # Liberty setup and hold arcs of their GATE pins, in the clock's group.
    foreach corner {slow fast} {
        foreach side {max min} {
            report_checks -scenes $corner -path_delay $side -format end -group_path_count 1 \
                -digits 3 >> ${prefix}_groups.rpt
        }
    }
    report_clock_latency -scenes slow -digits 3 > ${prefix}_clock_latency.rpt
    report_clock_latency -scenes fast -digits 3 >> ${prefix}_clock_latency.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

    puts [read [open ${prefix}_timing.txt]]
}
