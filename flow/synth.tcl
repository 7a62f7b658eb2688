# ============================================================================
# synth.tcl  Yosys synthesis of grouse_mle at the slow corner
# ============================================================================
yosys -import

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Libraries and RTL
# ----------------------------------------------------------------------------
source $build_dir/macros.tcl
read_liberty -lib $cell_lib
foreach lib $macro_libs(slow) {
    read_liberty -lib $lib
}

read_slang --keep-hierarchy -f $::env(RTL_FILES) --top grouse_mle
hierarchy -check -top grouse_mle

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# The way slices stay whole modules until their cells are named, so that the
# placement fences can find every cell of a way by its instance name. The
# rest is flattened here.
setattr -mod -set keep_hierarchy 1 mle_way_slice*
synth -top grouse_mle -flatten -noabc
chformal -remove

# Flops are named after the register they hold, before mapping renames them
yosys rename -wire

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Only register groups of 4 bits or more that share an enable are gated. SCE
# is wired to scan_en so that every gate is open during scan shift.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 4
yosys rename -enumerate -pattern clock_gate_% t:sg13g2_slgcp_1

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2
opt

setundef -zero

set constr_file $build_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -liberty $cell_lib -script $::env(FLOW_DIR)/abc_speed.script -constr $constr_file

# ----------------------------------------------------------------------------
# Way slices named and flattened
# ----------------------------------------------------------------------------
yosys rename -enumerate -pattern cell_% mle_way_slice*/t:*
setattr -mod -unset keep_hierarchy mle_way_slice*
flatten
opt_clean

yosys cd grouse_mle
foreach path [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
    connect -port [lindex [split $path /] end] SCE scan_en
}
yosys cd

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_args [list -liberty $cell_lib]
foreach lib $macro_libs(slow) {
    lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args

set cells [lindex [tee -q -s result.string select -count t:*] 0]
set macros [lindex [tee -q -s result.string select -count t:RM_IHPSG13_*] 0]
set buffers [lindex [tee -q -s result.string select -count t:sg13g2_buf_*] 0]
set flops [lindex [tee -q -s result.string select -count t:sg13g2_dfrbp*] 0]
set gates [lindex [tee -q -s result.string select -count t:sg13g2_slgcp_1] 0]
set report [open $report_dir/synth_cells.txt w]
puts $report [format "%-28s %8d" "cells, macros included" $cells]
puts $report [format "%-28s %8d" "macros" $macros]
puts $report [format "%-28s %8d" "standard cells" [expr {$cells - $macros}]]
puts $report [format "%-28s %8d" "ABC buffers" $buffers]
puts $report [format "%-28s %8d" "standard cells, no buffers" [expr {$cells - $macros - $buffers}]]
puts $report [format "%-28s %8d" "flip-flops" $flops]
puts $report [format "%-28s %8d" "clock gates" $gates]
close $report

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
