# ============================================================================
# shrunk_core.tcl  Database with its core a tenth smaller
# ============================================================================
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Same centre and aspect, so only the utilisation moves
set core [$block getCoreArea]
set width [expr {round(0.9 * [$core dx])}]
set height [expr {round(0.9 * [$core dy])}]
set left [expr {[$core xMin] + ([$core dx] - $width) / 2}]
set bottom [expr {[$core yMin] + ([$core dy] - $height) / 2}]
$block setCoreArea [odb::new_Rect $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]

write_db $::env(CASE_OUTPUT)
