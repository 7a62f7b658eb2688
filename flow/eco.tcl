# ============================================================================
# eco.tcl  Repair on extracted parasitics and reroute of touched nets
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so it runs in a
# session of its own and the repair reads its SPEF of each corner
if {$::env(ECO_STEP) eq "extract"} {
    set stage $::env(ECO_DB)
    read_db $build_dir/$stage.odb
    reset_cut_resistance
    define_process_corner -ext_model_index 0 extraction
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build_dir/$stage.spef
    write_corner_spefs $build_dir/$stage.spef
    exit
}

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------
# Nets that kept their wires are taken as routed. The router leaves them
# alone in its first three iterations and rips them up later only where a
# marker touches them.
if {$::env(ECO_STEP) eq "route"} {
    read_db $build_dir/5_eco_grt.odb
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

    # The router rewrites every net with a non-default rule when it reads a
    # routed block, and on run 9 it left the clk port net and six trunk nets
    # open. Those nets (59, the clock trunks) are routed afresh from their
    # guides instead.
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "routed afresh: [$net getName]"
        }
    }

    # With nothing to route the router is not run, because on any run it
    # rewrites the trunks' double-spaced wires
    set unwired 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
            incr unwired
        }
    }
    file delete $report_dir/5_eco_drc.rpt
    if {$unwired > 0} {
        detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 16 -verbose 1
    }

    # Rerouted long nets can break the antenna ratio again. Diodes are added
    # and only their nets routed again, as after the first detailed route.
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas]
        puts "antenna round $round: $violations nets over the ratio"
        if {$violations == 0} {
            break
        }
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 16 -verbose 1
    }
    check_antennas -report_file $report_dir/5_eco_antenna.rpt
    write_db $build_dir/5_eco.odb
    exit
}

define_corners slow fast
read_corner_libraries slow slow
read_corner_libraries fast fast

proc report_slack {file stage} {
    foreach {corner check side} {slow setup max fast hold min} {
        set scene [sta::find_scene $corner]
        set line [format "%-8s %-6s %-6s %10.3f %10.3f" $stage $corner $check \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        puts $file $line
        puts $line
    }
}

# ----------------------------------------------------------------------------
# Timing of the rerouted block
# ----------------------------------------------------------------------------
if {$::env(ECO_STEP) eq "report"} {
    read_db $build_dir/5_eco.odb
    set_wire_models {slow fast}
    read_constraints $::env(SDC_FUNC) 1
    unset_case_analysis [get_ports {scan_en test_mode}]
    read_spef -corner slow $build_dir/5_eco_slow.spef
    read_spef -corner fast $build_dir/5_eco_fast.spef
    set report [open $report_dir/5_eco_timing.txt w]
    report_slack $report rerouted
    close $report
    exit
}

read_db $build_dir/5_route.odb
set_wire_models {slow fast}
read_constraints $::env(SDC_FUNC) 1
set_repair_limits
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# State before repair
# ----------------------------------------------------------------------------
# Each net is known by its pins, with the master and place of every cell on
# it, so that the nets whose wires no longer fit can be found after repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

set nets_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The global router's layers and adjustments of flow/route.tcl
remove_fillers
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

global_route -start_incremental

# The placement estimate is made first and the SPEF then replaces it on every
# net. Repair needs an estimate of its own, and without one it takes the nets
# that it makes or changes as bare wire-load nets (EST-0027). Both must come
# after remove_fillers and the start of the incremental route, or repair
# stops on the nets that these left pending (EST-0104). An estimate from the
# global route stops in the same way.
estimate_parasitics -placement
read_spef -corner slow $build_dir/5_route_slow.spef
read_spef -corner fast $build_dir/5_route_fast.spef

set report [open $report_dir/5_eco_repair.txt w]
puts $report [format "%-8s %-6s %-6s %10s %10s" stage corner check "WNS ns" "TNS ns"]
report_slack $report routed

repair_design -slew_margin 10 -cap_margin 20
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.03
report_slack $report repaired

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
# Every cell that repair did not add or resize is locked, because
# detailed_placement can push routed neighbours aside, and their wires would
# then no longer meet their pins
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# The incremental global route removes the wire of every net that repair
# touched at any time, including the many that it tried and then restored.
# The wires of unchanged nets are therefore detached from their nets across
# it and attached again afterwards.
set signal_nets 0
set rerouted 0
set kept {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    incr signal_nets
    set name [$net getName]
    set wire [$net getWire]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} {
        if {$wire ne "NULL"} {
            $wire detach
            lappend kept $net $wire
        }
        continue
    }
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}

# Overflow is left to the detailed router. Without -allow_congestion the
# global router rips up and reroutes every net through an overflowed cell,
# the double-width clock trunks among them (GRT-0273), which on run 6's
# routed block took from 13 to more than 28 minutes.
global_route -end_incremental -allow_congestion
foreach {net wire} $kept {
    $wire attach $net
}

# Plain fill cells only, because the decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

puts $report [format "%-28s %8d" "cells added" $added]
puts $report [format "%-28s %8d" "cells resized" $resized]
puts $report [format "%-28s %8d" "signal and clock nets" $signal_nets]
puts $report [format "%-28s %8d  %.1f%%" "nets to route again" $rerouted \
    [expr {100.0 * $rerouted / $signal_nets}]]
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
        incr unwired
    }
}
puts $report [format "%-28s %8d" "nets without wires" $unwired]
close $report
puts [read [open $report_dir/5_eco_repair.txt]]

write_db $build_dir/5_eco_grt.odb
