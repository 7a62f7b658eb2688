# ============================================================================
# eco1_patch_synth.tcl  Yosys mapping of the ECO 1 patch logic
# ============================================================================
yosys -import

set build_dir $::env(BUILD_DIR)
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty -lib $cell_lib
read_slang $::env(PATCH_SOURCE) --top eco1_patch --keep-hierarchy
# eco1_patch_late stays a module of its own through mapping, so that the
# release's late nets meet only its gates; it is flattened afterwards
synth -top eco1_patch -noabc
yosys rename -wire

# Area mapping: with the late nets kept to the last gates, the release's
# delay script gave 2,911 cells against 1,960
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2
opt
abc -liberty $cell_lib
flatten
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets -ports
opt_clean -purge

tee -o $build_dir/reports/eco1_patch_cells.txt stat -liberty $cell_lib
write_json $build_dir/eco1_patch.json
write_verilog -noattr $build_dir/eco1_patch.v
