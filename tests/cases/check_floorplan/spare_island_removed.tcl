# expect: spares
# Removes every cell of one island in the middle of the core, which leaves
# its cells beyond the reach of the others.
set victim ""
set best inf
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - 75 * $dbu) + abs($y - 60 * $dbu)}]
  if {$distance < $best} { set best $distance; set victim $island }
}
foreach inst [$block getInsts] {
  if {[string match spare_${victim}_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
