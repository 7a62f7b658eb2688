# ============================================================================
# setup.tcl  Paths, libraries and wire models for every stage
# ============================================================================
set flow_dir   [file dirname [info script]]
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)

set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set tech_lef $cell_dir/lef/sg13g2_tech.lef
set cell_lef $cell_dir/lef/sg13g2_stdcell.lef

# Cell timing comes from the installed flow's copy of the kit's Liberty
# (revision 0.1.3), which the sign-off command times with. The kit's own
# revision 0.1.4 put run 6's worst path 0.094 ns further out.
set timing_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_libs(slow)    $timing_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(typical) $timing_dir/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_libs(fast)    $timing_dir/sg13g2_stdcell_fast_1p32V_m40C.lib

source $build_dir/macros.tcl

# Liberty of one corner, cells and macros
proc read_corner_libraries {corner {scene ""}} {
    set corner_args [expr {$scene eq "" ? {} : [list -corner $scene]}]
    read_liberty {*}$corner_args $::cell_libs($corner)
    foreach lib $::macro_libs($corner) {
        read_liberty {*}$corner_args $lib
    }
}

# Wire models of the slow corner, or of each corner named
# A stage with one corner loaded times it as the slow corner.
proc set_wire_models {{corners {}}} {
    source $::flow_dir/wire_rc.tcl
    if {$corners eq ""} {
        set scenes [list [list {} 1.0]]
    } else {
        set scenes {}
        foreach corner $corners {
            lappend scenes [list [list -corner $corner] [expr {$::cap_scale($corner) / $::cap_scale(slow)}]]
        }
    }
    foreach scene $scenes {
        lassign $scene corner_args scale
        foreach {layer resistance capacitance} $wire_layers {
            set_layer_rc {*}$corner_args -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        foreach {kind resistance capacitance} $wire_kinds {
            set_wire_rc {*}$corner_args -$kind -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        foreach {cut resistance} $wire_cuts {
            set_layer_rc {*}$corner_args -via $cut -resistance $resistance
        }
    }
}

# Cut resistances of the technology LEF
# set_layer_rc writes its via values into the database's technology. The
# LEF's are put back before every extraction, as the sign-off command does.
proc reset_cut_resistance {} {
    set tech [ord::get_db_tech]
    set lef [open $::tech_lef]
    set layer ""
    foreach line [split [read $lef] \n] {
        set line [string trim [regsub {#.*} $line ""]]
        if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
            set layer $name
        } elseif {$layer ne "" && $line eq "END $layer"} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set cut [$tech findLayer $layer]
            if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
                $cut setResistance $ohms
                puts [format "cut %-8s %6.2f ohm" $layer $ohms]
                incr found
            }
        }
    }
    close $lef
    if {![info exists found]} {
        error "no cut resistance found in $::tech_lef"
    }
}

set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Wire capacitance by corner
# The kit has one set of extraction rules, for nominal wires. Sign-off times
# the slow corner with maximum and the fast corner with minimum RC, and its
# SPEF of each corner in run 6 is the nominal extraction with C_UNIT 1.12 PF
# and 0.88 PF. The flow scales its extraction and its wire models alike.
array set cap_scale {slow 1.12 fast 0.88 typical 1.00}

proc write_corner_spefs {spef} {
    set source [open $spef]
    set text [read $source]
    close $source
    foreach corner {slow fast typical} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::cap_scale($corner) PF" scaled]} {
            error "$spef: no line *C_UNIT 1 PF"
        }
        set target [open [file rootname $spef]_$corner.spef w]
        puts -nonewline $target $scaled
        close $target
    }
}

# Constraints of one mode. Once the clock tree is built, the SDC is read again
# with clock_tree_built set, so that its port delays count from the mean clock
# arrival at the registers.
proc read_constraints {sdc {clock_tree_built 0}} {
    set ::clock_tree_built $clock_tree_built
    read_sdc $sdc
}

# Scan and test inputs during repair
# Repair sees scan_en and test_mode as free inputs, so that their nets are
# buffered and the shift paths are repaired with the functional ones.
# scan_en also gets the shift mode's earliest arrival, so that its hold at
# the scan flops and clock gates is repaired. Its latest arrival is left to
# the shift mode's 40 ns period.
proc free_test_inputs {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set scan_enable [get_ports scan_en]
    set_input_delay -min 0.0 {*}[at_mean_arrival clk] $scan_enable
    set_input_delay -min 0.0 {*}[at_mean_arrival ring_clk] -add_delay $scan_enable
}

# Electrical limits for repair
# Repair works to 60% of the Liberty's maximum transition (2.507 ns at the
# slow corner) and to its fanout limit of 8. Every repair_design also keeps
# 20% off each pin's maximum capacitance, because extracted loads came out
# above the estimates in run 6.
proc set_repair_limits {} {
    set_max_transition 1.5 [current_design]
    set_max_fanout 8 [current_design]
}
