# ============================================================================
# bad_floorplan.tcl  Placed database with a turned bank, a stray cell and pin
# ============================================================================
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Bank 0 of way 2 turned to R0, so its pins face away from the channel
foreach inst [$block getInsts] {
    if {[regexp {u_way\\?\[2\\?\]\..*u_bank0\y} [$inst getName]]} {
        set left [[$inst getBBox] xMin]
        set bottom [[$inst getBBox] yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $left - [[$inst getBBox] xMin]}] [expr {$y + $bottom - [[$inst getBBox] yMin]}]
        $inst setPlacementStatus LOCKED
    }
}

# One cell of way 0 moved into the upper channel, which only way 1 and
# way 3 may use
set upper_bank0 [lindex [lsort -integer -decreasing [lmap inst [$block getInsts] {
    expr {[regexp {u_way\\?\[1\\?\]\..*u_bank0\y} [$inst getName]] ? [[$inst getBBox] yMax] : 0}
}]] 0]
foreach inst [$block getInsts] {
    if {[regexp {^u_way\\?\[0\\?\]\.} [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $inst setLocation [expr {1000 * [$block getDbUnitsPerMicron]}] \
            [expr {$upper_bank0 + 100 * [$block getDbUnitsPerMicron]}]
        break
    }
}

# req_valid moved to the east edge
set die [$block getDieArea]
foreach pin [[$block findBTerm req_valid] getBPins] {
    foreach box [$pin getBoxes] {
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set layer [$box getTechLayer]
    }
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create [$block findBTerm req_valid]]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]
$pin setPlacementStatus PLACED

write_db $::env(CASE_OUTPUT)
