# ============================================================================
# place.tcl  Global and detailed placement
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# Channels, between bank 0 and bank 1 of the ways of each row, as boxes in
# database units from the west banks to the east edge of the core
proc find_channels {} {
    set block [ord::get_db_block]
    set channels {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [regexp {^u_way\[(\d)\]\..*u_bank0\y} $name -> way]} {
            set bank1 [$block findInst [string map {u_bank0 u_bank1} [$inst getName]]]
            set row [expr {$way % 2 ? "upper" : "lower"}]
            if {![dict exists $channels $row]} {
                dict set channels $row [list [[$inst getBBox] xMin] [[$inst getBBox] yMax] \
                    [[$block getCoreArea] xMax] [[$bank1 getBBox] yMin]]
            }
        }
    }
    return $channels
}

# Channel of a cell, or for a bank the channel that its pins face
proc channel_of {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    dict for {row area} $::channels {
        lassign $area x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $row
        }
        set distance [expr {abs($y - ($y0 + $y1) / 2)}]
        if {[[$inst getMaster] isBlock] && $x > $x0 && ($nearest eq "" || $distance < $closest)} {
            set nearest $row
            set closest $distance
        }
    }
    return $nearest
}

# Channel of a cell by its way, else by where it lies
proc row_of {inst} {
    if {[regexp {^u_way\[(\d)\]\.} [string map {\\ ""} [$inst getName]] -> way]} {
        return [expr {$way % 2 ? "upper" : "lower"}]
    }
    return [channel_of $inst]
}

# A net with loads in both channels would cross the banks north-south.
# The loads of each channel are moved behind a buffer of their own at the
# channel's mouth, so that the net turns north or south in the west strip.
proc split_rows {pass} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster sg13g2_buf_4]
    set clocks [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 3 || $net in $clocks} {
            continue
        }
        set loads {}
        set source ""
        foreach iterm [$net getITerms] {
            set channel [row_of [$iterm getInst]]
            if {[$iterm isOutputSignal]} {
                set source $channel
            } elseif {$channel ne ""} {
                dict lappend loads $channel $iterm
            }
        }
        if {[dict size $loads] < 2} {
            continue
        }
        dict unset loads $source
        dict for {channel iterms} $loads {
            set name row_split_${pass}_${split}_$channel
            set inst [odb::dbInst_create $block $buffer $name]
            set output [odb::dbNet_create $block ${name}_net]
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $output
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $output
            }
            lassign [dict get $::channels $channel] x0 y0 x1 y1
            $inst setLocation [expr {$x0 - 15 * [$block getDbUnitsPerMicron]}] [expr {($y0 + $y1) / 2}]
            $inst setPlacementStatus PLACED
        }
        incr split
    }
    puts "split_rows: $split nets split at the channel mouths"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
if {$::env(PLACE_STEP) eq "global"} {
    read_db $build_dir/2_3_pdn.odb
    read_corner_libraries slow
    read_constraints $::env(SDC_FUNC)
    set_repair_limits
    set_wire_models
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

    # Clock gates come from synthesis only, and the bus holder is never used
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

    # First pass, without fences
    # The placer decides which cells besides the ways' belong in a channel.
    # It does not know that no signal crosses a bank north-south, and in a
    # trial it put about 200 cells of each upper way in the lower channel,
    # where a shared input net made both places equal in wire length.
    set synthesis_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set synthesis_cells [$inst getName] 1
    }
    global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

    # Buffers of the first pass
    # The first pass's timing repair buffered long nets wherever their cells
    # lay, and its chains of buffers ran from one channel into the other
    # (429 nets in a trial). They are removed before the fences are drawn,
    # and repair buffers the nets again after the second pass.
    set first_pass_buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $synthesis_cells [$inst getName]] && [[$inst getMaster] isCore]
            && [get_property [get_lib_cells */[[$inst getMaster] getName]] is_buffer]} {
            lappend first_pass_buffers [$inst getName]
        }
    }
    if {[llength $first_pass_buffers]} {
        remove_buffers {*}$first_pass_buffers
    }
    puts "first pass: [llength $first_pass_buffers] buffers removed"

    # Second pass, fenced
    # Each channel becomes an exclusive region with the cells of its two ways
    # and every other cell that the first pass put there. The fences are then
    # dropped, so that cells added later by repair and the clock tree can
    # still be legalised in the channels.
    set block [ord::get_db_block]
    set channels [find_channels]
    dict for {row area} $channels {
        set region [odb::dbRegion_create $block ${row}_channel]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region {*}$area
        dict set groups $row [odb::dbGroup_create $region ${row}_channel]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set row [row_of $inst]
        if {$row ne ""} {
            [dict get $groups $row] addInst $inst
        }
    }
    dict for {row group} $groups {
        puts "fence $row channel: [llength [$group getInsts]] cells"
    }

    # Nets with loads in both channels are split at the mouths before the
    # fenced pass, so that it places the mouth buffers with the rest.
    split_rows global

    # The fenced pass is not timing driven. Its resizer stops on the lookup
    # slot net, which reaches all four ways from the scheduler (RSZ-2008,
    # wire step options empty), with or without the split above.
    global_placement -skip_initial_place -routability_driven -density $::env(PLACE_DENSITY)

    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
    global_connect

    write_db $build_dir/3_1_global.odb
}

# ----------------------------------------------------------------------------
# Repair and detailed placement, after scan stitching
# ----------------------------------------------------------------------------
if {$::env(PLACE_STEP) eq "detail"} {
    read_db $build_dir/3_2_scan.odb

    # Shared tie cells
    # The floorplan gave the RESET_B pin of every flop without a reset its
    # own tie cell, so that global placement put each beside its flop. The
    # flops within a 40 um tile now share a tie cell, up to the fanout limit
    # of 8. That removes more than half of all tie cells, most of those
    # beside the capture flops in the channels among them.
    set block [ord::get_db_block]
    set tile [expr {40 * [$block getDbUnitsPerMicron]}]
    set tiles {}
    foreach inst [$block getInsts] {
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
            continue
        }
        set pins [[$reset getNet] getITerms]
        if {[llength $pins] != 2} {
            continue
        }
        set driver [[lindex $pins 0] getInst]
        if {$driver eq $inst} {
            set driver [[lindex $pins 1] getInst]
        }
        if {[[$driver getMaster] getName] ne "sg13g2_tiehi"} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] \
            [list $x $driver $reset]
    }
    set removed 0
    dict for {key flops} $tiles {
        set flops [lsort -integer -index 0 $flops]
        for {set first 0} {$first < [llength $flops]} {incr first 8} {
            set shared [[[lindex $flops $first 1] findITerm L_HI] getNet]
            foreach flop [lrange $flops [expr {$first + 1}] [expr {$first + 7}]] {
                lassign $flop x tie reset
                set net [$reset getNet]
                $reset disconnect
                $reset connect $shared
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr removed
            }
        }
    }
    puts "shared tie cells: $removed removed"

    read_corner_libraries slow
    read_constraints $::env(SDC_FUNC)
    set_repair_limits
    set_wire_models
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

    # Repair sees scan_en and test_mode as free inputs, so that their nets are
    # buffered and the shift paths are repaired with the functional ones.
    free_test_inputs

    set channels [find_channels]


    # Core reset trunk
    # The core reset reaches 544 flops, a third of them in the channels, from
    # the synchroniser in the west strip. In run 6 repair left a mux2_1 and
    # buf_1 cells driving it, and recovery at the way registers failed by
    # 1.253 ns. A strong buffer now drives the net beside the bypass mux, and
    # the buffers that split it at the two channel mouths before the fenced
    # placement are made as strong. Repair builds the rest of the tree below.
    set reset_net [$block findNet core_rst_n]
    set trunk_buffer [[ord::get_db] findMaster sg13g2_buf_16]
    foreach iterm [$reset_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set reset_driver $iterm
        }
    }
    set root [odb::dbInst_create $block $trunk_buffer reset_trunk_root]
    set root_net [odb::dbNet_create $block reset_trunk_root_net]
    $reset_driver disconnect
    $reset_driver connect $root_net
    [$root findITerm A] connect $root_net
    [$root findITerm X] connect $reset_net
    $root setLocation {*}[[$reset_driver getInst] getLocation]
    $root setPlacementStatus PLACED
    foreach iterm [$reset_net getITerms] {
        set inst [$iterm getInst]
        if {[string match row_split_* [$inst getName]]} {
            $inst swapMaster $trunk_buffer
            set loads [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
            puts "reset trunk: [$inst getName] drives $loads loads"
        }
    }

    # The margins cover the longer wires that legalisation and routing give
    split_rows 0
    estimate_parasitics -placement
    buffer_ports
    repair_design -slew_margin 20 -cap_margin 20
    detailed_placement

    # The compares in the channels gather their bits along a whole macro edge.
    # Timing is repaired on the legal placement, because legalising there
    # stretches those wires and leaves minimum-size gates driving them.
    estimate_parasitics -placement
    repair_timing -setup
    split_rows 1
    detailed_placement
    check_placement -verbose

    global_connect
    check_power_grid -net VDD
    check_power_grid -net VSS

    write_db $build_dir/3_3_place.odb
}
