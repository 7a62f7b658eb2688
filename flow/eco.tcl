# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so it runs in a
# session of its own and the repair reads its SPEF
if {$::env(ECO_STEP) eq "extract"} {
    read_db $build_dir/5_route.odb
    define_process_corner -ext_model_index 0 extraction
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $build_dir/5_route.spef
    exit
}

read_db $build_dir/5_route.odb
define_corners slow fast
read_corner_libraries slow slow
read_corner_libraries fast fast
set_wire_models
read_constraints $::env(SDC_FUNC) 1
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]

proc report_slack {stage} {
    foreach scene {slow fast} {
        foreach side {max min} {
            puts [format "%-6s %-5s %-4s worst slack %8.3f ns" $stage $scene $side \
                [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
        }
    }
}

read_spef -corner slow $build_dir/5_route.spef
read_spef -corner fast $build_dir/5_route.spef
report_slack routed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every net's pins and their places are noted first, so that the wires of
# exactly the nets that repair touches can be removed for the router.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set before [$net getName] [net_pins $net]
    }
}

# The global router's layers and adjustments of flow/route.tcl
remove_fillers
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
global_route -start_incremental
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

# Nets that the detailed router left markers on are routed again too
set marked {}
if {[file exists $report_dir/5_route_drc.rpt]} {
    set drc [open $report_dir/5_route_drc.rpt]
    foreach line [split [read $drc] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {net:\S+} $sources] {
                dict set marked [string range $source 4 end] 1
            }
        }
    }
    close $drc
}
puts "eco: [dict size $marked] nets with router markers"

set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] || [dict exists $marked $name]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "eco: $touched nets to route again"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Route, antennas and fill
# ----------------------------------------------------------------------------
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $report_dir/5_2_eco_drc.rpt -droute_end_iter 8 -verbose 1

proc diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}
set diodes [diode_count]
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
if {[diode_count] > $diodes} {
    detailed_route -output_drc $report_dir/5_2_eco_drc.rpt -droute_end_iter 8 -verbose 1
}
check_antennas -report_file $report_dir/5_2_eco_antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $build_dir/5_2_eco.odb
