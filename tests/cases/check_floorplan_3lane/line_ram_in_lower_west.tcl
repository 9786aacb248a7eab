# expect: macro orientation
# Moves lane 2's line SRAM from the east arm's east edge to the lower west part.
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\\\[2\\\]\.u_lane\.u_neighbor\.u_line_ram} [$inst getName]]} { set line_ram $inst }
}
lassign [$line_ram getLocation] x y
$line_ram setPlacementStatus PLACED
$line_ram setLocation [expr {$x - 150 * [$block getDbUnitsPerMicron]}] $y
