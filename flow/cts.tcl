# ============================================================================
# cts.tcl  Clock trunk, leaf trees and repair after the tree
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_3_place.odb
define_corners slow fast
read_corner_libraries slow slow
read_corner_libraries fast fast
set_wire_models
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
# Clock gates beside their registers
# ----------------------------------------------------------------------------
# A gate whose registers spread over more than one tap area is cloned, one
# copy for each area that holds at least 16 of them, because one tree under a
# gate across the sweep's 488 write-back registers took 1.8 ns. Within an
# area, each copy takes at most 64 registers, because the tree builder's
# binary tree under 400 registers took six levels and 0.9 ns. Every gate is
# then moved onto the register nearest the middle of its group, so that it
# joins the tap of the area that it clocks. Synthesis had left some gates up
# to 450 um away from their registers.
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

# Side of the banks that a tap serves: a channel or the west strip
proc tap_side {tap} {
    regexp {clock_trunk_(channel_south|channel_north|west)} $tap -> side
    return $side
}

set clones 0
foreach gate $clock_gates {
    set groups {}
    foreach iterm [gate_loads $gate] {
        lassign [centre [[$iterm getInst] getBBox]] x y
        dict lappend groups [nearest $logic_taps $x $y] [list $iterm $x]
    }
    set largest ""
    dict for {tap loads} $groups {
        if {$largest eq "" || [llength $loads] > [llength [dict get $groups $largest]]} {
            set largest $tap
        }
    }

    # Groups of at most 64 registers, from west to east within a tap area.
    # A small group stays with the gate only if it lies on the same side of
    # the banks, since no tree can cross a bank north-south.
    set chunks {}
    dict for {tap loads} $groups {
        if {$tap ne $largest && [llength $loads] < 16 && [tap_side $tap] eq [tap_side $largest]} {
            continue
        }
        set loads [lsort -real -index 1 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first 16} {
            set chunk [lmap load [lrange $loads $first [expr {$first + 15}]] {lindex $load 0}]
            if {$tap eq $largest && $first == 0} {
                continue
            }
            lappend chunks $chunk
        }
    }

    set copy 0
    foreach iterms $chunks {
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
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $gated
        }
        lappend clock_gates $clone
        incr clones
    }
}
puts "clock gates: $clones clones"

foreach gate $clock_gates {
    set loads [gate_loads $gate]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / [llength $loads]}]
    set mean_y [expr {$sum_y / [llength $loads]}]
    set candidates {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        lappend candidates [list $inst {*}[$inst getLocation]]
    }
    $gate setLocation {*}[[nearest $candidates $mean_x $mean_y] getLocation]
    if {[lsearch -exact $clock_sinks [$gate findITerm CLK]] < 0} {
        lappend clock_sinks [$gate findITerm CLK]
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Sinks onto taps
# ----------------------------------------------------------------------------
# Macro clock pins take their own tap buffer with no tree below it, so that
# they are clocked ahead of the capture registers. A bank hangs on the
# nearest rib of its channel, and the macros of the west strip on the
# nearest quarter buffer.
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
    # The pin lies on the macro edge, so its buffer goes just outside
    set tap_y [expr {$tap_y + ([$inst getOrient] eq "MX" ? 6 : -6)}]
    set net [trunk_buffer macro_$tap_index $tap_master $parent $tap_x $tap_y]
    $iterm connect $net
    lappend macro_tap_nets [$net getName]
    incr tap_index
}

# Registers without a gate hang on a buffer of their own, 16 at most, so
# that they see one cell and a tree below it as gated registers do. Hung
# straight on a tap they came 0.6 ns before the mean arrival, which is
# dominated by the gated registers, and sign-off holds port registers within
# 500 ps of the mean.
set rank_nets {}
set ungated {}
foreach iterm $clock_sinks {
    if {[$iterm getNet] ne "NULL"} {
        continue
    }
    lassign [centre [[$iterm getInst] getBBox]] x y
    set tap [nearest $logic_taps $x $y]
    if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
        $iterm connect [$block findNet $tap]
    } else {
        dict lappend ungated $tap [list $iterm $x $y]
    }
}
set rank_master [[ord::get_db] findMaster sg13g2_buf_2]
dict for {tap sinks} $ungated {
    set sinks [lsort -real -index 1 $sinks]
    for {set first 0} {$first < [llength $sinks]} {incr first 16} {
        set chunk [lrange $sinks $first [expr {$first + 15}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $chunk {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        lassign [lindex [lsort -real -index 0 [lmap sink $chunk {
            list [expr {abs([lindex $sink 1] - $sum_x / [llength $chunk]) + abs([lindex $sink 2] - $sum_y / [llength $chunk])}] {*}[lrange $sink 1 2]
        }]] 0] distance x y
        set net [trunk_buffer [llength $rank_nets] $rank_master [$block findNet $tap] $x $y clock_rank]
        foreach sink $chunk {
            [lindex $sink 0] connect $net
        }
        lappend rank_nets [$net getName]
    }
}
puts "ungated registers: [llength $rank_nets] rank buffers"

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
# Leaf trees
# ----------------------------------------------------------------------------
# Each tap net, each gated net and ring_clk gets a tree of its own. Gated nets
# must be listed, or they would be left without one.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

# Liberty allows a fanout of 8 on every net, clock nets included. Without a
# buffer distance the tree builder drove up to 16 sinks from a root buffer.
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets $rank_nets ring_clk] \
    -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 \
    -dont_use_dummy_load -apply_ndr none

# A few small gated nets still came out with 16 sinks on one buffer. The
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
unset_case_analysis [get_ports {scan_en test_mode}]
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
