# ============================================================================
# stretched_die.tcl  Database with its die a tenth wider
# ============================================================================
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set die [$block getDieArea]
set right [expr {[$die xMin] + round(1.1 * [$die dx])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $right [$die yMax]]

write_db $::env(CASE_OUTPUT)
