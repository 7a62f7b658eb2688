# ============================================================================
# clock_insertion.tcl  Insertion delay cap and port register skew
# ============================================================================
# openroad -exit scripts/clock_insertion.tcl with CHECK_DB (a database with its
# tree built) and CHECK_REPORT set. Exits 1 when a sink is over the cap.
source [file join [file dirname [info script]] .. flow setup.tcl]

set insertion_limit 3.0

read_db $::env(CHECK_DB)
read_corner_libraries slow
set_wire_models
read_constraints $::env(SDC_FUNC) 1
if {[file exists [file rootname $::env(CHECK_DB)]_slow.spef]} {
    read_spef [file rootname $::env(CHECK_DB)]_slow.spef
} else {
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Late arrival of the rising edge, 5% derate included, at the slow corner
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set sinks [get_full_name $pin] [list [expr {[[$inst getMaster] isBlock] ? "macro" : "flop"}] $pin]
}
foreach cell [get_cells -filter "ref_name =~ sg13g2_slgcp*"] {
    set pin [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
    dict set sinks [get_full_name $pin] [list "clock gate" $pin]
}

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
set report [open $::env(CHECK_REPORT) w]
set failures 0
set late {}
set unclocked {}
dict for {name entry} $sinks {
    lassign $entry kind pin
    set time [arrival $pin]
    if {$time eq ""} {
        lappend unclocked $name
        continue
    }
    dict lappend times $kind $time
    lappend late [list $time $kind $name]
}

puts $report [format "%-12s %7s %9s %9s %9s" sinks count "min ns" "max ns" "limit ns"]
foreach kind {flop "clock gate" macro} {
    set values [dict get $times $kind]
    set worst [tcl::mathfunc::max {*}$values]
    puts $report [format "%-12s %7d %9.3f %9.3f %9.3f" $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] $worst $insertion_limit]
    if {$worst > $insertion_limit} {
        incr failures
    }
}
set found_macros [llength [dict get $times macro]]
if {$found_macros != $macros} {
    puts $report "error: $found_macros of $macros macro clock pins are timed"
    incr failures
}
if {[llength $unclocked] > 0} {
    puts $report "error: [llength $unclocked] sinks without a clock arrival, such as [lindex $unclocked 0]"
    incr failures
}

puts $report "\nLatest sinks"
foreach entry [lrange [lsort -real -decreasing -index 0 $late] 0 9] {
    lassign $entry time kind name
    puts $report [format "  %7.3f  %-10s %s%s" $time $kind $name [expr {$time > $insertion_limit ? "  over" : ""}]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Spread of the flops that face each port group, and their offset from the
# mean arrival at all flops of their clock (clock gates and macros left out)
puts $report [format "\n%-12s %-9s %7s %9s %9s %9s %11s" ports clock count "min ns" "max ns" "skew ns" "off mean ns"]
foreach clock {clk ring_clk} {
    set values {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[lindex [dict get $sinks $name] 0] eq "flop" && [set time [arrival $pin]] ne ""} {
            lappend values $time
        }
    }
    set mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
foreach {group clock direction} {req_* clk input req_ready clk output res_* clk output ring_in* ring_clk input ring_out* ring_clk output} {
    set ports [get_ports $group -filter "direction == $direction"]
    if {$direction eq "input"} {
        set cells [get_fanout -from $ports -flat -only_cells -endpoints_only]
    } else {
        set cells [get_fanin -to $ports -flat -only_cells -startpoints_only]
    }
    set values {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            set name [get_full_name $pin]
            if {[dict exists $sinks $name] && [lindex [dict get $sinks $name] 0] eq "flop"} {
                lappend values [arrival $pin]
            }
        }
    }
    if {[llength $values] == 0} {
        puts $report [format "%-12s %-9s %7d" $group $clock 0]
        continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set offset [expr {max(abs($low - $mean($clock)), abs($high - $mean($clock)))}]
    puts $report [format "%-12s %-9s %7d %9.3f %9.3f %9.3f %11.3f" $group $clock [llength $values] \
        $low $high [expr {$high - $low}] $offset]
}

puts $report [expr {$failures ? "\nFAIL" : "\nPASS"}]
close $report
puts [read [open $::env(CHECK_REPORT)]]
exit [expr {$failures ? 1 : 0}]
