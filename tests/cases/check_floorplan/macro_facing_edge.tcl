# expect: macro orientation
# Turns lane 0's context macro in the northwest corner so that its pins
# face the west edge of the die.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {gen_lane\\?\[0\\?\]\.u_lane\.u_coder\.u_ctx_ram} [$inst getName]]} {
    set context $inst
  }
}
$context setPlacementStatus PLACED
$context setOrient R0
