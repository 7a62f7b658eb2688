# ============================================================================
# eco.tcl  Repair on extracted parasitics and reroute of touched nets
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# Each round reads ECO_INPUT and its SPEFs and writes ECO_OUTPUT, so that a
# round repairs on the extracted wires of the nets that the round before made
set eco_input  $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so it runs in a
# session of its own and the repair reads its SPEF of each corner
if {$::env(ECO_STEP) eq "extract"} {
    read_db $build_dir/${eco_input}.odb
    reset_cut_resistance
    define_process_corner -ext_model_index 0 extraction
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build_dir/${eco_input}.spef
    write_corner_spefs $build_dir/${eco_input}.spef
    exit
}

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------
# Nets that kept their wires are taken as routed. The router leaves them
# alone in its first three iterations and rips them up later only where a
# marker touches them.
if {$::env(ECO_STEP) eq "route"} {
    read_db $build_dir/${eco_output}_grt.odb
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
    file delete $report_dir/${eco_output}_drc.rpt
    if {$unwired > 0} {
        detailed_route -output_drc $report_dir/${eco_output}_drc.rpt -droute_end_iter 16 -verbose 1
    }

    # Rerouted long nets can break the antenna ratio again. Diodes are added
    # and only their nets routed again, as after the first detailed route
    # (flow/diodes.tcl).
    source $flow_dir/diodes.tcl
    repair_routed_antennas $report_dir/${eco_output}_drc.rpt 5
    check_antennas -report_file $report_dir/${eco_output}_antenna.rpt
    write_db $build_dir/${eco_output}.odb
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
    read_db $build_dir/${eco_output}.odb
    set_wire_models {slow fast}
    read_constraints $::env(SDC_FUNC) 1
    free_test_inputs
    read_spef -corner slow $build_dir/${eco_output}_slow.spef
    read_spef -corner fast $build_dir/${eco_output}_fast.spef
    set report [open $report_dir/${eco_output}_timing.txt w]
    report_slack $report rerouted
    close $report
    exit
}

read_db $build_dir/${eco_input}.odb
set_wire_models {slow fast}

# Placement estimate of the nets that repair makes or changes
# On run 6 the placement estimate of long nets summed to 21.7% under the
# extraction (Run 7. Parasitic Correlation), because its Steiner trees cross
# the banks. Run 9's ECO rerouted its new nets about 0.7 ns slower than it
# had estimated, so the estimate is raised by 1 / (1 - 0.217).
source $flow_dir/wire_rc.tcl
set estimate_scale [expr {1.0 / (1.0 - 0.217)}]
foreach corner {slow fast} {
    set scale [expr {$estimate_scale * $cap_scale($corner) / $cap_scale(slow)}]
    foreach {kind resistance capacitance} $wire_kinds {
        set_wire_rc -corner $corner -$kind -resistance [expr {$resistance * $estimate_scale}] \
            -capacitance [expr {$capacitance * $scale}]
    }
}

# The Liberty limits, which sign-off uses, without the flow's tighter ones.
# Extracted wires need no margin for an estimate, and on run 9 the flow's
# limits made repair buffer 32 nets that sign-off passed, which put the
# macro enables 0.7 ns behind (run 10).
read_constraints $::env(SDC_FUNC) 1
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
free_test_inputs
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
read_spef -corner slow $build_dir/${eco_input}_slow.spef
read_spef -corner fast $build_dir/${eco_input}_fast.spef

set report [open $report_dir/${eco_output}_repair.txt w]
puts $report [format "%-8s %-6s %-6s %10s %10s" stage corner check "WNS ns" "TNS ns"]
report_slack $report routed

# OpenSTA counts up to 15 loads on a few drivers where sign-off counts 8 and
# passes them. Those nets are held out of repair_design, because splitting
# fanout16554 in run 10's first trial put u_way[1]'s A_MEN 0.7 ns late once
# routed.
report_check_types -max_fanout -violators > $report_dir/${eco_output}_fanout.rpt
set held {}
set fanout_report [open $report_dir/${eco_output}_fanout.rpt]
foreach line [split [read $fanout_report] \n] {
    if {![regexp {^(\S+)/(\S+)\s+\d+\s+\d+\s+.*VIOLATED} $line -> inst_name pin_name]} {
        continue
    }
    # The database keeps the brackets of a name escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    set net [[$inst findITerm $pin_name] getNet]
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
close $fanout_report
puts $report [format "%-28s %8d" "nets held for fanout" [llength $held]]

repair_design -slew_margin 10 -cap_margin 20
foreach net $held {
    $net setDoNotTouch 0
}

# A driver that repair_design leaves over its load limit takes the next
# drive strength of its cell. On run 9's routed block it buffered no
# flip-flop output (u_background.u_learn.cnt_learn_key[52], 324 fF on a
# sdfrbpq_1).
report_check_types -max_capacitance -violators > $report_dir/${eco_output}_load.rpt
set load_report [open $report_dir/${eco_output}_load.rpt]
set upsized 0
foreach line [split [read $load_report] \n] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+.*VIOLATED} $line -> inst_name pin_name]} {
        continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
        continue
    }
    set stronger {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp "^${family}_(\\d+)\$" [$candidate getName] -> size] && $size > $drive} {
                lappend stronger [list $size [$candidate getName]]
            }
        }
    }
    if {$stronger ne ""} {
        set choice [lindex [lsort -integer -index 0 $stronger] 0 1]
        replace_cell [get_cells [string map {[ \\[ ] \\]} $inst_name]] $choice
        puts "load: $inst_name $master -> $choice"
        incr upsized
    }
}
close $load_report
puts $report [format "%-28s %8d" "drivers upsized for load" $upsized]

# A net that repair_design leaves over the slew limit gets a buffer beside
# its driver. Repair judges buffering on its own estimate, and on run 9's
# routed block it left the a21oi_2 of the raw table read on 0.40 pF at
# 2.6 ns.
report_check_types -max_slew -violators > $report_dir/${eco_output}_slew.rpt
set slew_report [open $report_dir/${eco_output}_slew.rpt]
set slow_nets {}
foreach line [split [read $slew_report] \n] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+.*VIOLATED} $line -> inst_name pin_name]} {
        continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [lsearch -exact $slow_nets $net] < 0} {
        lappend slow_nets $net
    }
}
close $slew_report
set dbu [$block getDbUnitsPerMicron]
foreach net $slow_nets {
    set driver ""
    set loads {}
    # The database's instance names keep their brackets escaped, which is the
    # form that get_pins matches. Each load must be found, since a load left
    # out would stay on the slow net without its antenna diode.
    foreach iterm [$net getITerms] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set found [get_pins -quiet $pin]
            if {[llength $found] != 1} {
                error "slew: [llength $found] pins match $pin"
            }
            lappend loads $found
        }
    }
    lassign [$driver getLocation] x y
    # Without names of its own the command stops in odb's name maker
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -buffer_name eco_slew -net_name eco_slew_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "slew: [$net getName] buffered beside [$driver getName]"
}
puts $report [format "%-28s %8d" "nets buffered for slew" [llength $slow_nets]]

# Moves that merge or copy nets are left out, because they make long nets
# whose routes the estimate knows least
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin 0.03
report_slack $report repaired

# A new net or cell at an SRAM's pin gets its antenna diode (flow/diodes.tcl)
source $flow_dir/diodes.tcl
set diodes_added [add_macro_diodes]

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
file delete $report_dir/${eco_output}_macro_diodes.txt
report_macro_diodes $report_dir/${eco_output}_macro_diodes.txt "after repair" $diodes_added
puts $report [format "%-28s %8d" "SRAM diodes added" $diodes_added]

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
puts [read [open $report_dir/${eco_output}_repair.txt]]

write_db $build_dir/${eco_output}_grt.odb
