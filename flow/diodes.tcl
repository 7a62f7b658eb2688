# ============================================================================
# diodes.tcl  Antenna diodes at the SRAMs' pins and at the gates they drive
# ============================================================================
# Sourced by flow/route.tcl after the repair at global route, before the
# repaired nets are routed again, and by flow/eco.tcl after each repair.
#
# check_antennas judges a net by the routed wires and the cells' LEF values.
# It does not see the metal and the gates inside an SRAM, so a net that joins
# an SRAM's input can break the kit's antenna rule in the GDS while
# check_antennas passes. The SRAMs' LEFs give their own Metal2 on an input a
# ratio of up to 72 (A_ADDR[3]), 36% of the limit of 200, before any routed
# metal is added. A gate that an SRAM output drives is in the same place
# where the wire reaches the SRAM's driver, its only diffusion on the net,
# on a higher metal only. Each such pin therefore gets an sg13g2_antennanp of
# its own, put in the row nearest to it and moved to the nearest free sites
# by the detailed placement that follows.
#
# add_macro_diodes adds a diode for each pin that has none of its net within
# the radius, so an ECO round adds diodes for the pins that its repair moved
# to new nets or new cells. It also adds one for a pin whose diode was
# legalised further away than the radius, in every round: in run 18 the
# three ECO rounds added 34, 24 and 24 diodes at SRAM inputs, and 21 SRAM
# inputs ended with their nearest diode 60 to 75 um away and up to 3 diodes
# more on their nets than SRAM pins.

set macro_diode_master sg13g2_antennanp
# A diode of the pin's net this close to the pin, and not taken by another
# pin, stands for it. Legalisation in the rows that the SRAMs' tie cells
# crowd can put a diode tens of micrometres from its pin; the report
# 5_1_macro_diodes.txt gives the distances.
set macro_diode_radius 60.0

proc macro_diode_is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# Centre of an instance pin's shapes, in database units
proc macro_diode_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Diodes already on a net, as a list of their instances and centres
proc macro_diode_existing {net} {
    set diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[macro_diode_is_diode $inst]} {
            set box [$inst getBBox]
            lappend diodes [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $diodes
}

# Takes the nearest diode of the net within the radius that no other pin has
# taken yet, and returns 1, or returns 0 if there is none. Each pin thus
# keeps a diode of its own, also where several pins share a net.
proc macro_diode_take {net x y radius} {
    set best ""
    set best_distance ""
    foreach diode [macro_diode_existing $net] {
        lassign $diode inst cx cy
        if {[info exists ::macro_diode_taken([$inst getName])]} {
            continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance <= $radius && ($best eq "" || $distance < $best_distance)} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        return 0
    }
    set ::macro_diode_taken([$best getName]) 1
    return 1
}

# The row nearest to a point, with the site's x nearest to it. The detailed
# placement that follows moves the diode to the nearest free sites.
proc macro_diode_site {x y width} {
    set best ""
    set best_distance ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
        set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
        set distance [expr {$dx + $dy}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    set box [$best getBBox]
    set pitch [$best getSpacing]
    set origin_x [lindex [$best getOrigin] 0]
    set site_x [expr {$origin_x + round(double($x - $width / 2 - $origin_x) / $pitch) * $pitch}]
    set site_x [expr {max([$box xMin], min($site_x, [$box xMax] - $width))}]
    return [list $site_x [$box yMin] [$best getOrient]]
}

proc macro_diode_create {net x y kind} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::macro_diode_master]
    set name "macro_diode_$::macro_diode_count"
    while {[$block findInst $name] ne "NULL"} {
        incr ::macro_diode_count
        set name "macro_diode_$::macro_diode_count"
    }
    incr ::macro_diode_count
    set inst [odb::dbInst_create $block $master $name]
    lassign [macro_diode_site $x $y [$master getWidth]] site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    lappend ::macro_diode_targets($kind) [list $inst $x $y]
    set ::macro_diode_taken($name) 1
    return $inst
}

# Adds the diodes that are missing and returns how many it added
proc add_macro_diodes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set radius [expr {round($::macro_diode_radius * $dbu)}]
    if {![info exists ::macro_diode_count]} {
        set ::macro_diode_count 0
    }
    array unset ::macro_diode_targets
    array unset ::macro_diode_taken
    set ::macro_diode_targets(input) {}
    set ::macro_diode_targets(load) {}
    set ::macro_diode_pins(input) 0
    set ::macro_diode_pins(load) 0
    set added 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                # The SRAM's own input
                incr ::macro_diode_pins(input)
                lassign [macro_diode_pin_centre $iterm] x y
                if {![macro_diode_take $net $x $y $radius]} {
                    macro_diode_create $net $x $y input
                    incr added
                }
            } elseif {[$iterm isOutputSignal]} {
                # Each gate that the SRAM's output drives
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [macro_diode_is_diode $inst]} {
                        continue
                    }
                    incr ::macro_diode_pins(load)
                    lassign [macro_diode_pin_centre $load] x y
                    if {![macro_diode_take $net $x $y $radius]} {
                        macro_diode_create $net $x $y load
                        incr added
                    }
                }
            }
        }
    }
    return $added
}

# After legalisation: how far each new diode ended up from its pin
proc report_macro_diodes {file_name title added} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report [open $file_name a]
    puts $report $title
    foreach kind {input load} {
        set distances {}
        foreach target $::macro_diode_targets($kind) {
            lassign $target inst x y
            set box [$inst getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend distances [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
        }
        set count [llength $distances]
        set largest [expr {$count ? [tcl::mathfunc::max {*}$distances] : 0.0}]
        set mean [expr {$count ? [tcl::mathfunc::double [expr [join [concat 0 $distances] +]]] / $count : 0.0}]
        set label [expr {$kind eq "input" ? "SRAM inputs" : "gates an SRAM drives"}]
        puts $report [format "  %-22s pins %5d  diodes added %5d  distance to pin, mean %6.2f um, largest %6.2f um" \
            $label $::macro_diode_pins($kind) $count $mean $largest]
    }
    set total 0
    foreach inst [$block getInsts] {
        if {[macro_diode_is_diode $inst]} {
            incr total
        }
    }
    puts $report [format "  %-22s %5d" "diodes in the block" $total]
    close $report
}

# ----------------------------------------------------------------------------
# Diodes on routed nets, after each detailed route
# ----------------------------------------------------------------------------
# Each round runs repair_antennas with a margin of 20% on the routed wires
# and routes again only the nets that got a diode. The fill is taken out
# meanwhile to make room for the diodes. The margin does not reach every net
# near the ratio: on run 18's final database, repair_antennas with a margin
# of 20% or 50% added no diode to a hold buffer's input whose cumulative
# ratio check_antennas read as 198.5 of 200 at Metal3. check_antennas leaves
# out the Metal1 inside a cell, which the kit's deck counts, and
# scripts/antenna_gds.py reads 202.3 for that net in the GDS.
proc antenna_diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[macro_diode_is_diode $inst]} {
            incr count
        }
    }
    return $count
}

proc repair_routed_antennas {drc_report rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set before [antenna_diode_count]
        remove_fillers
        repair_antennas $::macro_diode_master -iterations 1 -ratio_margin 20
        set added [expr {[antenna_diode_count] - $before}]
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        puts "antenna round $round: $added diodes added by repair_antennas with a margin of 20%"
        if {$added == 0} {
            return
        }
        detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1
    }
    puts "antenna rounds: diodes were still added in the last round"
}
