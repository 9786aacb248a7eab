# expect: pin sides
# Moves s_axis_tvalid from the west edge to the middle of the south edge.
set bterm [$block findBTerm s_axis_tvalid]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set pin [odb::dbBPin_create $bterm]
set x [expr {[[$block getDieArea] xMax] / 2}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [expr {$x - 12}] 0 [expr {$x + 12}] 100
$pin setPlacementStatus FIRM
