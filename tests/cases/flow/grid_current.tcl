# ============================================================================
# grid_current.tcl  Small supply grid for the grid current cases
# ============================================================================
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set db   [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip grid_case]

set net [odb::dbNet_create $block VDD]
$net setSpecial
$net setSigType POWER
set wire [odb::dbSWire_create $net ROUTED]

# Metal5 strap 2 um wide (4 mA), Metal4 strap 2 um wide, one Via4 cut (0.4 mA)
odb::dbSBox_create $wire [$tech findLayer Metal5] 0 0 100000 2000 STRIPE
odb::dbSBox_create $wire [$tech findLayer Metal4] 49000 1000 51000 60000 STRIPE
odb::dbSBox_create $wire [$tech findVia Via4_YX] 50000 1000 STRIPE

write_db $::env(CASE_OUTPUT)
