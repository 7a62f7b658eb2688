# ============================================================================
# eco1_patch.tcl  Gate-level patch of ECO 1 on the released database
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

set start_db   $::env(ECO1_START)
set cells_file $::env(ECO1_CELLS)
set taps_file  $::env(ECO1_TAPS)

read_db $start_db
read_corner_libraries slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

source $cells_file

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------
# Names in the database keep their brackets escaped
proc plain {name} {
    return [string map {\\ ""} $name]
}

# Registers only, because tie cells are named after the flops they serve
proc find_one_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [plain [$inst getName]]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "instance pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc reg_exists {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [plain [$inst getName]]] && [[$inst getMaster] isSequential]} {
            return 1
        }
    }
    return 0
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[plain [$inst getName]]/$pin has no net"
    }
    return [$iterm getNet]
}

proc find_net {name} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        set net [$::block findNet $name]
    }
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Antenna diodes load a net but feed nothing, so every cone leaves them out
proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc is_endpoint {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master getType] ne "CORE"
                  || [string match sg13g2_*gcp* [$master getName]]}]
}

# Registers reached from a cell, by plain name without the mapping suffix. A
# clock gate stands for the registers that it clocks.
set gate_registers [dict create]
proc clocked_registers {gate} {
    if {[dict exists $::gate_registers $gate]} {
        return [dict get $::gate_registers $gate]
    }
    set names {}
    set todo [list [pin_net $gate GCLK]]
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[[$inst getMaster] isSequential]} {
                set name [plain [$inst getName]]
                regsub {\$.*$} $name {} name
                lappend names $name
            } else {
                lappend todo {*}[output_nets $inst]
            }
        }
    }
    dict set ::gate_registers $gate [lsort -unique $names]
    return [dict get $::gate_registers $gate]
}

proc endpoint_names {inst} {
    if {[string match sg13g2_*gcp* [[$inst getMaster] getName]]} {
        return [clocked_registers $inst]
    }
    set name [plain [$inst getName]]
    regsub {\$.*$} $name {} name
    return [list $name]
}

proc output_nets {inst} {
    set nets {}
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
        }
    }
    return $nets
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Which side a cell of a forward cone feeds: 1 the class, 2 the rest, 3 both.
# Registers, macros, clock gates and ports end the cone.
proc cone_side {inst rule} {
    if {[dict exists $::side $inst]} {
        return [dict get $::side $inst]
    }
    if {[is_endpoint $inst]} {
        set value 0
        foreach name [endpoint_names $inst] {
            set value [expr {$value | ([matches_any $name $rule] ? 1 : 2)}]
        }
        if {$value == 0} {
            set value 2
        }
        dict set ::side $inst $value
        return $value
    }
    dict set ::side $inst 0
    set value 0
    foreach net [output_nets $inst] {
        if {[llength [$net getBTerms]] > 0} {
            set value [expr {$value | 2}]
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![is_diode [$load getInst]]} {
                set value [expr {$value | [cone_side [$load getInst] $rule]}]
            }
        }
    }
    dict set ::side $inst $value
    return $value
}

proc twin_name {port inst} {
    return [regsub -all {[^A-Za-z0-9_]} "eco1_${port}_[plain [$inst getName]]" _]
}

# Gives the class's part of a net's forward cone a copy of every cell that
# also feeds the rest, and drives that part from new_net. The rest keeps the
# released cells and the released net.
proc isolate {net new_net rule port} {
    set ::side [dict create]
    set cone {}
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo]} {
        set current [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        foreach load [$current getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[dict exists $seen $inst] || [is_endpoint $inst]} {
                continue
            }
            dict set seen $inst 1
            lappend cone $inst
            lappend todo {*}[output_nets $inst]
        }
    }

    # copies of the cells that feed both sides
    set copy [dict create]
    set twins {}
    foreach inst $cone {
        if {[cone_side $inst $rule] != 3} {
            continue
        }
        set twin [odb::dbInst_create $::block [$inst getMaster] [twin_name $port $inst]]
        $twin setLocation {*}[$inst getLocation]
        $twin setPlacementStatus PLACED
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set pin [[$out getMTerm] getName]
                set twin_net [odb::dbNet_create $::block "[$twin getName]_$pin"]
                [$twin findITerm $pin] connect $twin_net
                dict set copy [$out getNet] $twin_net
            }
        }
        lappend twins [list $inst $twin]
        lappend ::new_insts $twin
    }
    foreach pair $twins {
        lassign $pair inst twin
        foreach in [$inst getITerms] {
            if {![$in isInputSignal] || [$in getNet] eq "NULL"} {
                continue
            }
            set source [$in getNet]
            if {$source eq $net} {
                set source $new_net
            } elseif {[dict exists $copy $source]} {
                set source [dict get $copy $source]
            }
            [$twin findITerm [[$in getMTerm] getName]] connect $source
        }
    }

    # loads on the class's side move to the copies or to the new net
    set moved 0
    foreach source [concat [list $net] [dict keys $copy]] {
        set target [expr {$source eq $net ? $new_net : [dict get $copy $source]}]
        foreach load [$source getITerms] {
            if {[$load isInputSignal] && ![is_diode [$load getInst]] && [cone_side [$load getInst] $rule] == 1} {
                $load disconnect
                $load connect $target
                incr moved
            }
        }
    }
    if {$moved == 0} {
        error "isolate $port: nothing on the class's side of [$net getName]"
    }
    return [list [llength $twins] $moved]
}

proc forward_cells {nets} {
    set cells [dict create]
    set todo $nets
    while {[llength $todo]} {
        set current [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        foreach load [$current getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[dict exists $cells $inst] || [is_endpoint $inst]} {
                continue
            }
            dict set cells $inst 1
            lappend todo {*}[output_nets $inst]
        }
    }
    return $cells
}

# Load pins below a net's buffer and inverter tree, each with its polarity
proc tree_leaves {net {inverted 0}} {
    set leaves {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[is_diode $inst]} {
            continue
        }
        set master [[$inst getMaster] getName]
        # delay cells of hold repair count as buffers
        if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master -> kind]} {
            set out [pin_net $inst [expr {$kind eq "inv" ? "Y" : "X"}]]
            lappend leaves {*}[tree_leaves $out [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        } else {
            lappend leaves [list $load $inverted]
        }
    }
    return $leaves
}

proc cone_registers {inst} {
    set names {}
    set todo [output_nets $inst]
    set seen [dict create]
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[llength [$net getBTerms]]} {
            lappend names "port"
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set other [$load getInst]
            if {[is_diode $other]} {
                continue
            }
            if {[is_endpoint $other]} {
                lappend names {*}[endpoint_names $other]
            } elseif {![dict exists $seen $other]} {
                dict set seen $other 1
                lappend todo {*}[output_nets $other]
            }
        }
    }
    if {[is_endpoint $inst]} {
        set names [endpoint_names $inst]
    }
    return [lsort -unique $names]
}

# Leaves of a signal's tree where it meets a compare: the cell also reads a
# net from the tag registers' logic, and all that it feeds lies in the class
# A register's D input traced up through buffers and inverters, with the
# polarity of the net reached
proc d_source {pattern} {
    set net [pin_net [find_one_inst $pattern] D]
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[[$driver getInst] getMaster] getName] -> kind]} {
            return [list $net $inverted]
        }
        if {$kind eq "inv"} {
            set inverted [expr {!$inverted}]
        }
        set net [pin_net [$driver getInst] A]
    }
}

proc compare_leaves {net tags rule {inverted 0}} {
    set from_tags [forward_cells $tags]
    set tag_nets [dict create]
    foreach tag $tags {
        dict set tag_nets $tag 1
    }
    set selected {}
    foreach leaf [tree_leaves $net $inverted] {
        lassign $leaf iterm leaf_inverted
        set inst [$iterm getInst]
        set meets 0
        foreach other [$inst getITerms] {
            if {$other eq $iterm || ![$other isInputSignal] || [$other getNet] eq "NULL"} {
                continue
            }
            set other_net [$other getNet]
            set driver [driver_of $other_net]
            if {[dict exists $tag_nets $other_net]
                    || ($driver ne "NULL" && [dict exists $from_tags [$driver getInst]])} {
                set meets 1
            }
        }
        if {!$meets} {
            continue
        }
        set inside 1
        set ends [cone_registers $inst]
        foreach end $ends {
            if {![matches_any $end $rule]} {
                set inside 0
            }
        }
        if {$inside && [llength $ends]} {
            lappend selected [list $iterm $leaf_inverted]
        }
    }
    return $selected
}

# A tap's root net: q INST, d INST, or net NAME
proc root_net {kind object} {
    switch $kind {
        q       { return [pin_net [find_one_inst $object] Q] }
        d       { return [pin_net [find_one_inst $object] D] }
        net     { return [find_net $object] }
        pin     { return [pin_net [find_one_inst [lindex $object 0]] [lindex $object 1]] }
        default { error "unknown root $kind" }
    }
}

# ----------------------------------------------------------------------------
# Taps, resolved before anything changes
# ----------------------------------------------------------------------------
source $taps_file
set report [open $report_dir/eco1_patch.txt w]
puts $report "Tap resolution"

set port_net {}
set rewires {}
set isolations {}
set load_moves {}
set leaf_groups {}
set old_inputs {}
set clock_ports {}
foreach tap $taps {
    lassign $tap port kind object rule
    switch $kind {
        q - net - pin {
            dict set port_net $port [root_net $kind $object]
        }
        d_old {
            lappend old_inputs [list $port [find_one_inst $object]]
        }
        d {
            lappend rewires [list $port [[find_one_inst $object] findITerm D]]
        }
        isolate {
            lappend isolations [list $port [root_net {*}$object] $rule]
        }
        loads {
            lappend load_moves [list $port [root_net {*}$object]]
        }
        leaves {
            lassign $rule tag_specs class_rule
            set tag_nets {}
            foreach {tag_kind tag_object} $tag_specs {
                lappend tag_nets [root_net $tag_kind $tag_object]
            }
            lassign $object root_kind root_object
            if {$root_kind eq "dsrc"} {
                lassign [d_source $root_object] root root_inverted
            } else {
                set root [root_net $root_kind $root_object]
                set root_inverted 0
            }
            set leaves [compare_leaves $root $tag_nets $class_rule $root_inverted]
            if {[llength $leaves] == 0} {
                error "tap $port: no compare leaf of $object"
            }
            lappend leaf_groups [list $port $leaves]
            puts $report [format "  %-32s %4d compare leaves of %s" $port [llength $leaves] [lindex $object 1]]
        }
        clock {
            dict set clock_ports $port [find_one_inst $object]
        }
        default {
            error "unknown tap kind $kind"
        }
    }
}

# ----------------------------------------------------------------------------
# Cells and nets of the patch
# ----------------------------------------------------------------------------
set nets_before {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    dict set nets_before [$net getName] [lsort $pins]
}

# Names of new nets and cells keep to letters, digits and underscores: a
# literal bracket in a name that is not a bus index is written escaped to
# the SPEF and then not found again (run 13: STA-1650 on the leaf buffers
# and inverters, whose nets lost their parasitics)
proc safe_name {text} {
    return [regsub -all {[^A-Za-z0-9_]} $text _]
}

proc patch_net {name} {
    if {[dict exists $::port_net $name]} {
        return [dict get $::port_net $name]
    }
    if {![string match eco1_* $name]} {
        set name "eco1_$name"
    }
    set name [safe_name $name]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# The class's side of each isolated net first, so that the patch's own
# cells stay on the released side and the old D inputs are read after it
set new_insts {}
foreach isolation $isolations {
    lassign $isolation port net rule
    lassign [isolate $net [patch_net $port] $rule $port] copies moved
    puts $report [format "  %-32s %4d cells copied %4d pins moved from %s" $port $copies $moved [plain [$net getName]]]
}

# Every load but the scan chain's moves to the patch output. Buffers left
# with nothing to drive are removed.
proc remove_idle_buffers {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        return 0
    }
    set input [pin_net $inst A]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    return [expr {1 + [remove_idle_buffers $input]}]
}

set removed_buffers 0
foreach move $load_moves {
    lassign $move port net
    set moved 0
    set inverted_net ""
    set emptied {}
    foreach leaf [tree_leaves $net] {
        lassign $leaf iterm inverted
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            if {$inverted} {
                error "loads $port: a scan input of [plain [$net getName]] sits behind an inverter"
            }
            continue
        }
        if {$inverted && $inverted_net eq ""} {
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] [safe_name "eco1_${port}_inv"]]
            set inverted_net [odb::dbNet_create $block [safe_name "eco1_${port}_n"]]
            [$inverter findITerm A] connect [patch_net $port]
            [$inverter findITerm Y] connect $inverted_net
            lappend new_insts $inverter
        }
        lappend emptied [$iterm getNet]
        $iterm disconnect
        $iterm connect [expr {$inverted ? $inverted_net : [patch_net $port]}]
        incr moved
    }
    foreach old [lsort -unique $emptied] {
        if {$old ne $net} {
            incr removed_buffers [remove_idle_buffers $old]
        }
    }
    puts $report [format "  %-32s %4d pins moved from %s" $port $moved [plain [$net getName]]]
}

foreach group $leaf_groups {
    lassign $group port leaves
    set inverted_net ""
    foreach leaf $leaves {
        lassign $leaf iterm inverted
        if {$inverted && $inverted_net eq ""} {
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] [safe_name "eco1_${port}_inv"]]
            set inverted_net [odb::dbNet_create $block [safe_name "eco1_${port}_n"]]
            [$inverter findITerm A] connect [patch_net $port]
            [$inverter findITerm Y] connect $inverted_net
            lappend new_insts $inverter
        }
        $iterm disconnect
        $iterm connect [expr {$inverted ? $inverted_net : [patch_net $port]}]
    }
}

foreach old_input $old_inputs {
    lassign $old_input port inst
    dict set port_net $port [pin_net $inst D]
}

set new_flops {}
set created {}
foreach cell $patch_cells {
    lassign $cell name master_name pins
    set patch_name $name
    set master [[ord::get_db] findMaster $master_name]
    if {[dict exists $flop_names $name]} {
        # brackets escaped, as the released names keep them
        set name [string map {[ \\[ ] \\]} [dict get $flop_names $name]]
    } else {
        set name "eco1_[regsub -all {[^A-Za-z0-9_]} $name _]"
    }
    # Scan flops, which the full flow swaps in at the floorplan
    if {$master_name eq "sg13g2_dfrbpq_1"} {
        set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [patch_net $net_name]
    }
    if {[$master getName] eq "sg13g2_sdfrbpq_1"} {
        [$inst findITerm SCE] connect [find_net scan_en]
        lappend new_flops $inst
    }
    lappend new_insts $inst
    dict set created $patch_name $inst
}

# ----------------------------------------------------------------------------
# Outputs onto the released logic
# ----------------------------------------------------------------------------
foreach rewire $rewires {
    lassign $rewire port iterm
    $iterm disconnect
    $iterm connect [patch_net $port]
}

# ----------------------------------------------------------------------------
# Clocks of the new flip-flops
# ----------------------------------------------------------------------------
# Each new register group gets a leaf buffer of its own beside the leaf that
# clocks a released register with the same enable, because the released
# leaves already carry the fanout limit of 8
dict for {port reference} $clock_ports {
    set leaf [[driver_of [pin_net $reference CLK]] getInst]
    if {[string match sg13g2_*gcp* [[$leaf getMaster] getName]]} {
        set source [pin_net $leaf GCLK]
        set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
    } else {
        set source [pin_net $leaf A]
        set leaf_master [$leaf getMaster]
    }
    set buffer [odb::dbInst_create $block $leaf_master [safe_name "eco1_${port}_leaf"]]
    [$buffer findITerm A] connect $source
    set clock_net [patch_net $port]
    $clock_net setSigType CLOCK
    [$buffer findITerm X] connect $clock_net
    lappend new_insts $buffer
    puts $report [format "  %-32s leaf beside %s" $port [plain [$leaf getName]]]
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------
# The new flip-flops follow one released flop of their chain
foreach {after flops} $chain_inserts {
    set head [find_one_inst $after]
    set head_net [pin_net $head Q]
    set next_scan ""
    foreach leaf [tree_leaves $head_net] {
        lassign $leaf load inverted
        if {!$inverted && [[$load getMTerm] getName] eq "SCD"} {
            set next_scan $load
        }
    }
    set previous $head_net
    foreach flop_name $flops {
        if {![dict exists $created $flop_name]} {
            error "no new flop $flop_name"
        }
        set flop [dict get $created $flop_name]
        [$flop findITerm SCD] connect $previous
        set previous [pin_net $flop Q]
    }
    if {$next_scan ne ""} {
        $next_scan disconnect
        $next_scan connect $previous
    } else {
        error "[plain [$head getName]] drives no scan input"
    }
}
foreach flop $new_flops {
    if {[[$flop findITerm SCD] getNet] eq "NULL"} {
        error "new flop [$flop getName] is in no chain"
    }
}

# Each chain traced from its scan input to its scan output, for the scan
# flush and for the count of scan flops against all flops
proc next_in_chain {net} {
    foreach leaf [tree_leaves $net] {
        lassign $leaf load inverted
        if {!$inverted && [[$load getMTerm] getName] eq "SCD"} {
            return [$load getInst]
        }
    }
    return "NULL"
}

set chains [open $report_dir/scan_chains.txt w]
puts $chains [format "%-6s %-9s %7s  %s" chain clock flops "last flop"]
set chained 0
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set count 0
    set last ""
    set flop [next_in_chain $net]
    while {$flop ne "NULL"} {
        incr count
        set last $flop
        set flop [next_in_chain [pin_net $flop Q]]
    }
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set reaches 0
    set net [pin_net $last Q]
    while {1} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_out\[$index\]"} {
            set reaches 1
            break
        }
        set buffer ""
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [regexp {^sg13g2_(buf_|dlygate4sd)} [[[$load getInst] getMaster] getName]]} {
                set buffer [$load getInst]
            }
        }
        if {$buffer eq ""} {
            break
        }
        set net [pin_net $buffer X]
    }
    if {!$reaches} {
        error "chain $index ends after $count flops at [$last getName], not on scan_out\[$index\]"
    }
    puts $chains [format "%-6d %-9s %7d  %s" $index [expr {$index < 7 ? "clk" : "ring_clk"}] $count [$last getName]]
    incr chained $count
}
close $chains

set all_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match sg13g2_*gcp* [$master getName]] && [$master getType] eq "CORE"} {
        incr all_flops
    }
}
puts $report [format "%-28s %8d of %d flip-flops" "flip-flops in scan chains" $chained $all_flops]

# ----------------------------------------------------------------------------
# Nets that change
# ----------------------------------------------------------------------------
# Placement and routing follow in flow/eco1_place.py and flow/eco1_route.py
set rerouted 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    incr signal_nets
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins]} {
        incr rerouted
    }
}

set flops 0
foreach inst $new_insts {
    if {[[$inst getMaster] isSequential] && ![string match sg13g2_*gcp* [[$inst getMaster] getName]]} {
        incr flops
    }
}
puts $report [format "%-28s %8d" "cells added" [llength $new_insts]]
puts $report [format "%-28s %8d" "flip-flops added" $flops]
puts $report [format "%-28s %8d" "buffers removed" $removed_buffers]
puts $report [format "%-28s %8d" "signal and clock nets" $signal_nets]
puts $report [format "%-28s %8d" "nets changed" $rerouted]
close $report
puts [read [open $report_dir/eco1_patch.txt]]

write_db $build_dir/5_patch_net.odb
