# expect: keep-outs
# Moves the last lane's line SRAM from the north arm into the notch.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_line_ram} [$inst getName]]} { set line $inst }
}
set die [$block getDieArea]
$line setPlacementStatus PLACED
$line setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 90000}]
