# expect: revision cells
# Moves the tie-low cell of revision bit 3 ten microns east of its pair.
set inst [$block findInst u_regs.u_revision.u_bit3_lo]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10 * $dbu}] $y
