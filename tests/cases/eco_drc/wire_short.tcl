# A new net on a spare inverter's input, whose M2 wire lies on the first M2 segment of the new clear's
# D-input net, which shorts the two
# expect: new markers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m2 [[ord::get_db_tech] findLayer M2]
set decoder [odb::dbWireDecoder]
$decoder begin [[$block findNet eco_error_clear_d] getWire]
set points {}
# decoder codes: 0 to 3 start a path on a layer, 4 and 5 are points, 12 ends
while {[set op [$decoder next]] != 12} {
  if {$op <= 3} {
    set layer [$decoder getLayer]
    set points {}
  } elseif {($op == 4 || $op == 5) && [$layer getName] eq "M2"} {
    lappend points [lrange [$decoder getPoint] 0 1]
    if {[llength $points] == 2} break
  } else {
    set points {}
  }
}
if {[llength $points] < 2} { error "no M2 segment on eco_error_clear_d" }
set net [odb::dbNet_create $block drc_break]
set spare [$block findInst spare_07_inv_5]
$spare setDoNotTouch 0
[$block findNet spare_07_low] setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect $net
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m2 ROUTED
$encoder addPoint {*}[lindex $points 0]
$encoder addPoint {*}[lindex $points 1]
$encoder end
