# ============================================================================
# cts.tcl  Clock trunk, leaf trees and repair after the tree
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_3_place.odb
define_corners slow fast
read_corner_libraries slow slow
read_corner_libraries fast fast
set_wire_models {slow fast}
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc centre {box} {
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Landmarks
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

lassign [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] clock_pin_x clock_pin_y

# Way slices, their channels and the gap between the two columns
set way_macros {}
set west_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match {u_way*} [$inst getName]]} {
        lappend way_macros $inst
    } else {
        lappend west_macros $inst
    }
}

set block_x0 1e9
set block_y0 1e9
set block_x1 -1e9
set block_y1 -1e9
set column_edges {}
foreach inst $way_macros {
    set box [$inst getBBox]
    set block_x0 [expr {min($block_x0, [um [$box xMin]])}]
    set block_y0 [expr {min($block_y0, [um [$box yMin]])}]
    set block_x1 [expr {max($block_x1, [um [$box xMax]])}]
    set block_y1 [expr {max($block_y1, [um [$box yMax]])}]
    dict set column_edges [um [$box xMin]] [um [$box xMax]]
}
set column_starts [lsort -real [dict keys $column_edges]]
set column_gap_x [expr {([dict get $column_edges [lindex $column_starts 0]] + [lindex $column_starts 1]) / 2}]

# A channel lies between bank 0 and bank 1 of a way
set channels {}
foreach inst $way_macros {
    if {![string match {*u_bank0*} [$inst getName]]} {
        continue
    }
    set partner [$block findInst [string map {u_bank0 u_bank1} [$inst getName]]]
    set channel_y [expr {([um [[$inst getBBox] yMax]] + [um [[$partner getBBox] yMin]]) / 2}]
    dict set channels [format %.2f $channel_y] 1
}
set channels [lsort -real [dict keys $channels]]
lassign $channels lower_channel_y upper_channel_y

puts [format "macro block %.1f %.1f %.1f %.1f, channels at y %s, column gap at x %.1f" \
    $block_x0 $block_y0 $block_x1 $block_y1 $channels $column_gap_x]

# ----------------------------------------------------------------------------
# Capture registers at their macro pins
# ----------------------------------------------------------------------------
# Placement left some read-data registers on the far side of their macro,
# where the wire from the pin has to go round the whole row. Every register
# whose data comes straight from a macro output is put just outside that pin,
# on the channel side, before the tree is built.
set captured 0
foreach inst $way_macros {
    set outward [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        lassign [centre [$iterm getBBox]] pin_x pin_y
        set loads [$net getITerms]
        while {[llength $loads] > 0} {
            set loads [lassign $loads load]
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {$cell eq $inst || ![$load isInputSignal]} {
                continue
            }
            # A repair buffer between pin and register comes along
            if {[string match sg13g2_buf_* $master]} {
                lappend loads {*}[[[$cell findITerm X] getNet] getITerms]
            } elseif {![string match sg13g2_sdf* $master]} {
                continue
            }
            set height [um [[$cell getMaster] getHeight]]
            set y [expr {$pin_y + $outward * 8 - ($outward < 0 ? $height : 0)}]
            $cell setLocation [expr {round($pin_x * $dbu)}] [expr {round($y * $dbu)}]
            incr captured
        }
    }
}
detailed_placement
puts "capture registers: $captured placed at their macro pins"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The root at the pin drives one buffer at the spine, and both the west strip
# and the macro block are fed from there. The west strip is reached through an
# H-tree of four levels, and the east through the spine ends, two rib buffers in
# the column gap for each channel, and taps along them. The east
# has one level fewer than the west to make up for its longer wires.
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_master   [[ord::get_db] findMaster sg13g2_buf_8]

proc trunk_buffer {name master input_net x y {prefix clock_trunk}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    set x0 [expr {round($x * $::dbu - [$master getWidth] / 2)}]
    set y0 [expr {round($y * $::dbu - [$master getHeight] / 2)}]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    return $net
}

proc nearest {candidates x y} {
    set best 1e18
    foreach candidate $candidates {
        lassign $candidate item candidate_x candidate_y
        set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
        if {$distance < $best} {
            set best $distance
            set found $item
        }
    }
    return $found
}

# Root at the pin, with every sink of the port moved off its net
set clock_net [[$block findBTerm clk] getNet]
set clock_sinks [$clock_net getITerms]
foreach iterm $clock_sinks {
    $iterm disconnect
}
set root [trunk_buffer root $trunk_master $clock_net [expr {$clock_pin_x + 10}] $clock_pin_y]
set spine_x [expr {$block_x0 - 15}]
set spine [trunk_buffer spine $trunk_master $root $spine_x $clock_pin_y]

# West strip
set west_x0 $core_x0
set west_x1 [expr {$block_x0 - 10}]
set west_width  [expr {$west_x1 - $west_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set west_centre_x [expr {($west_x0 + $west_x1) / 2}]

set west [trunk_buffer west $trunk_master $spine $west_centre_x $clock_pin_y]
set logic_taps {}
set west_branches {}
foreach half {south north} row {1 3} {
    set half_y [expr {$core_y0 + $row * $core_height / 4}]
    set half_net [trunk_buffer west_$half $trunk_master $west $west_centre_x $half_y]
    foreach side {west east} column {1 3} {
        set quarter_x [expr {$west_x0 + $column * $west_width / 4}]
        set quarter_net [trunk_buffer west_${half}_$side $trunk_master $half_net $quarter_x $half_y]
        lappend west_branches [list $quarter_net $quarter_x $half_y]
        foreach part {low high} offset {-1 1} {
            set tap_y [expr {$half_y + $offset * $core_height / 8}]
            set tap_net [trunk_buffer west_${half}_${side}_$part $tap_master $quarter_net $quarter_x $tap_y]
            lappend logic_taps [list [$tap_net getName] $quarter_x $tap_y]
        }
    }
}

# Spine ends and ribs
# Each channel is fed by two ribs, at a quarter and three quarters of its
# height, so that no leaf tree has to span the whole channel.
set block_width [expr {$block_x1 - $block_x0}]
set channel_height [expr {$upper_channel_y - $lower_channel_y}]
set channel_ribs {}
foreach end {south north} channel_y [list $lower_channel_y $upper_channel_y] {
    set end_net [trunk_buffer spine_$end $trunk_master $spine $spine_x $channel_y]
    foreach rib [list channel_${end}_low channel_${end}_high] offset {-0.25 0.25} {
        set rib_y [expr {$channel_y + $offset * $channel_height / 2}]
        set rib_net [trunk_buffer $rib $trunk_master $end_net $column_gap_x $rib_y]
        foreach part {0 1 2 3} {
            set tap_x [expr {$block_x0 + ($part + 0.5) * $block_width / 4}]
            set tap_net [trunk_buffer ${rib}_$part $tap_master $rib_net $tap_x $rib_y]
            lappend logic_taps [list [$tap_net getName] $tap_x $rib_y]
        }
        lappend channel_ribs [list $rib_net $column_gap_x $rib_y]
    }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Items are {object x y}. A group is halved across its longer side until it
# holds at most size items and its half perimeter is at most span um. The cut
# falls on a multiple of size, so that every group but the last is full.
proc bisect {items size span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $items]
    if {$count == 1 || ($count <= $size && $width + $height <= $span)} {
        return [list $items]
    }
    set items [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    if {$count <= $size} {
        set cut [expr {$count / 2}]
    } else {
        set groups [expr {($count + $size - 1) / $size}]
        set cut [expr {$size * (($groups + 1) / 2)}]
    }
    return [concat [bisect [lrange $items 0 [expr {$cut - 1}]] $size $span] \
                   [bisect [lrange $items $cut end] $size $span]]
}

proc middle {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# One leaf buffer for each cluster of at most 8 sinks, 150 um across
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaf_count 0
proc hang_leaves {input_net items} {
    set buffers {}
    foreach cluster [bisect $items 8 150] {
        lassign [middle $cluster] x y
        set net [trunk_buffer $::leaf_count $::leaf_master $input_net $x $y clock_leaf]
        set buffer [[ord::get_db_block] findInst clock_leaf_$::leaf_count]
        incr ::leaf_count
        foreach item $cluster {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend buffers [list $buffer $x $y]
    }
    return $buffers
}

proc sink_item {iterm} {
    return [list $iterm {*}[centre [[$iterm getInst] getBBox]]]
}

# ----------------------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------------------
# A gate gets one copy for each leaf cluster of its registers within a tap
# area, and each copy drives one leaf buffer beside it. The gate cell
# (sg13g2_slgcp_1) reaches 167 ps of output slew at 39 fF at the typical
# corner, so it must never drive the registers or a long net itself. Run 6
# kept up to 16 registers of a tap area under one copy and let the tree
# builder buffer them, which left leaf nets of up to 740 um and 326 ps of
# clock-pin slew once extracted.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
    }
}

proc gate_loads {gate} {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set clones 0
foreach gate $clock_gates {
    set groups {}
    foreach iterm [gate_loads $gate] {
        set item [sink_item $iterm]
        dict lappend groups [nearest $logic_taps {*}[lrange $item 1 2]] $item
    }
    set chunks {}
    dict for {tap items} $groups {
        lappend chunks {*}[bisect $items 8 150]
    }

    # The largest group stays on the gate itself
    set chunks [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $chunks]
    set copy 0
    foreach chunk [lrange $chunks 1 end] {
        incr copy
        # Plain names, because the tree builder cannot find a net whose name
        # holds the escaped brackets of a way instance (CTS-0056)
        set base [regsub -all {[][\\.]+} [$gate getName] _]
        set clone [odb::dbInst_create $block [$gate getMaster] ${base}_$copy]
        $clone setLocation {*}[$gate getLocation]
        $clone setPlacementStatus PLACED
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getName] ne "GCLK"} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        set gated [odb::dbNet_create $block ${base}_${copy}_gclk]
        $gated setSigType CLOCK
        [$clone findITerm GCLK] connect $gated
        foreach item $chunk {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $gated
        }
        lappend clock_gates $clone
        incr clones
    }
}
puts "clock gates: $clones clones"

# Leaf buffers, and each gate onto its own
foreach gate $clock_gates {
    set gated [[$gate findITerm GCLK] getNet]
    set leaves [hang_leaves $gated [lmap iterm [gate_loads $gate] {sink_item $iterm}]]
    $gate setLocation {*}[[nearest $leaves {*}[middle $leaves]] getLocation]
    if {[lsearch -exact $clock_sinks [$gate findITerm CLK]] < 0} {
        lappend clock_sinks [$gate findITerm CLK]
    }
}
puts "gated registers: $leaf_count leaf buffers"
detailed_placement

# ----------------------------------------------------------------------------
# Sinks onto taps
# ----------------------------------------------------------------------------
# Macro clock pins take their own tap buffer with no tree below it. A bank
# hangs on the nearest rib of its channel, and the macros of the west strip
# on the nearest quarter buffer. A delay cell ahead of each tap buffer puts
# the macros level with their registers. In run 6 they led by 0.6 to 1.0 ns,
# which every path into a macro lost, while the reads into the capture
# registers kept about 1.7 ns at sign-off.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set macro_tap_nets {}
set tap_index 0
foreach iterm $clock_sinks {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [centre [$iterm getBBox]] tap_x tap_y
    if {[string match {u_way*} [$inst getName]]} {
        set parent [nearest $channel_ribs $column_gap_x $tap_y]
    } else {
        set parent [nearest $west_branches $tap_x $tap_y]
    }
    # The pin lies on the macro edge, so its buffers go just outside
    set tap_y [expr {$tap_y + ([$inst getOrient] eq "MX" ? 6 : -6)}]
    set delayed [trunk_buffer macro_delay_$tap_index $delay_master $parent $tap_x $tap_y]
    set net [trunk_buffer macro_$tap_index $tap_master $delayed $tap_x $tap_y]
    $iterm connect $net
    lappend macro_tap_nets [$net getName]
    incr tap_index
}

# Registers without a gate see a rank buffer and a leaf buffer, so that
# they match the gate and leaf buffer of a gated register. Hung
# straight on a tap they came 0.6 ns before the mean arrival, which is
# dominated by the gated registers, and sign-off holds port registers within
# 500 ps of the mean.
set rank_master [[ord::get_db] findMaster sg13g2_buf_4]
set rank_nets {}
proc hang_ranks {input_net items} {
    foreach group [bisect $items 4 240] {
        lassign [middle $group] x y
        set net [trunk_buffer [llength $::rank_nets] $::rank_master $input_net $x $y clock_rank]
        foreach item $group {
            [[lindex $item 0] findITerm A] disconnect
            [[lindex $item 0] findITerm A] connect $net
        }
        lappend ::rank_nets [$net getName]
    }
}

set ungated {}
foreach iterm $clock_sinks {
    if {[$iterm getNet] ne "NULL"} {
        continue
    }
    set item [sink_item $iterm]
    set tap [nearest $logic_taps {*}[lrange $item 1 2]]
    if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
        $iterm connect [$block findNet $tap]
    } else {
        dict lappend ungated $tap $item
    }
}
dict for {tap items} $ungated {
    set net [$block findNet $tap]
    hang_ranks $net [hang_leaves $net $items]
}

# Ungated ring_clk registers alike
set ring_net [$block findNet ring_clk]
set ring_items {}
foreach iterm [$ring_net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend ring_items [sink_item $iterm]
    }
}
hang_ranks $ring_net [hang_leaves $ring_net $ring_items]
puts "ungated registers: [llength $rank_nets] rank buffers, $leaf_count leaf buffers in all"

# Taps without sinks, and then branches without taps, are removed
set removed 1
while {$removed} {
    set removed 0
    foreach net [$block getNets] {
        if {![string match clock_trunk_* [$net getName]] || [llength [$net getITerms]] > 1} {
            continue
        }
        set driver [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
        odb::dbInst_destroy $driver
        incr removed
    }
}

set tap_nets {}
foreach tap $logic_taps {
    if {[$block findNet [lindex $tap 0]] ne "NULL"} {
        lappend tap_nets [lindex $tap 0]
    }
}
puts "clock trunk: [llength $tap_nets] logic taps, [llength $macro_tap_nets] macro taps"

# Trunk buffers are legalised once and then held
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Trunk wiring rule
# ----------------------------------------------------------------------------
# Double width and double spacing on every signal layer
set widths {}
set spacings {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 5} {
        continue
    }
    lappend widths [$layer getName] [um [expr {2 * [$layer getWidth]}]]
    lappend spacings [$layer getName] [um [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]] || [$net getName] eq "clk"} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# ----------------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------------
# Only the tap nets and ring_clk get a tree from the tree builder. Their
# sinks are gates, rank buffers and the ring's leaf buffers, and every net
# below those was built above.
# Liberty allows a fanout of 8 on every net, clock nets included. Without a
# buffer distance the tree builder drove up to 16 sinks from a root buffer.
clock_tree_synthesis -clk_nets [concat $tap_nets ring_clk] \
    -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers 100 \
    -dont_use_dummy_load -apply_ndr none

# The tree builder has left small nets with 16 sinks on one buffer. The
# sinks of any clock net over the limit move, 8 at a time from west to east,
# behind buffers of their own.
set split 0
foreach net [$block getNets] {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[$net getSigType] ne "CLOCK" || [llength $loads] <= 8} {
        continue
    }
    set loads [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set pins {}
        foreach iterm [lrange $loads $first [expr {$first + 7}]] {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        incr split
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 \
            -buffer_name clock_split_$split -net_name clock_split_net_$split
    }
}
puts "clock buffers added for fanout: $split"

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------
# The constraints are read again so that port delays count from the mean
# clock arrival at the registers. As at placement, scan_en and test_mode are
# left free, so that shift paths get their hold repair with the functional
# ones.
read_constraints $::env(SDC_FUNC) 1
set_repair_limits
free_test_inputs
estimate_parasitics -placement

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.08

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report [open $report_dir/4_cts_clock.txt w]
puts $report [format "%-12s %6d" "logic taps" [llength $tap_nets]]
puts $report [format "%-12s %6d" "macro taps" [llength $macro_tap_nets]]
puts $report [format "%-12s %6d" "gate clones" $clones]
puts $report [format "%-12s %6d" "rank buffers" [llength $rank_nets]]
puts $report [format "%-12s %6d" "leaf buffers" $leaf_count]
close $report
report_clock_latency -scenes slow -digits 3 >> $report_dir/4_cts_clock.txt
report_clock_latency -scenes fast -digits 3 >> $report_dir/4_cts_clock.txt
foreach scene {slow fast} {
    foreach side {max min} {
        puts [format "%-5s %-4s worst slack %8.3f ns" $scene $side \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
    }
}


write_db $build_dir/4_cts.odb
