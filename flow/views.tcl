# ============================================================================
# views.tcl  Hand-off views of the routed block
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

set view_dir $build_dir/views
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ----------------------------------------------------------------------------
# Every layer that the block uses is blocked whole in the abstract, so the
# chip routes over the block on TopMetal2 only.
if {$::env(VIEW_STEP) eq "abstract"} {
    read_db $build_dir/6_final.odb

    write_abstract_lef -bloat_occupied_layers $view_dir/grouse_mle.lef

    set fill_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "CORE_SPACER"} {
                lappend fill_masters [$master getName]
            }
        }
    }
    write_verilog -remove_cells $fill_masters $view_dir/grouse_mle.v

    # The kit's flow has one set of extraction rules, so one SPEF serves
    # every corner.
    define_process_corner -ext_model_index 0 extraction
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $view_dir/grouse_mle.spef
    if {![file exists $view_dir/grouse_mle.spef]} {
        error "no parasitics extracted"
    }
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------
# Only this corner's Liberty is loaded. With several corners in one run the
# fast model takes the slow corner's clock-to-output and hides hold misses at
# the chip.
if {$::env(VIEW_STEP) eq "timing"} {
    set corner $::env(VIEW_CORNER)
    set role ""
    foreach name [array names cell_libs] {
        if {[string match *_$corner.lib $cell_libs($name)]} {
            set role $name
        }
    }
    if {$role eq ""} {
        error "no cell library for corner $corner"
    }

    read_db $build_dir/6_final.odb
    read_corner_libraries $role

    # The port driver is dropped from the model's SDC, because
    # write_timing_model would count the driving cell of the clock port into
    # every arc.
    set source [open $::env(SDC_FUNC)]
    set model_sdc [open $view_dir/model_$corner.sdc w]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $model_sdc $line
        }
    }
    close $source
    close $model_sdc

    read_constraints $view_dir/model_$corner.sdc 1
    read_spef $view_dir/grouse_mle.spef

    write_timing_model -library_name grouse_mle_$corner -cell_name grouse_mle \
        $view_dir/grouse_mle_$corner.lib
    file delete $view_dir/model_$corner.sdc
}
