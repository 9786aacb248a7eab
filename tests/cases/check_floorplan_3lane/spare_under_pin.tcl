# expect: spares
# Moves the first island's first cell onto the first signal pin on the west edge.
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [string match reg_* [$bterm getName]]} { set pin $bterm; break }
}
set shape [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
set spare [$block findInst spare_00_inv_0]
$spare setPlacementStatus PLACED
$spare setLocation [expr {[$shape xMax] + 2 * $dbu}] [$shape yMin]
