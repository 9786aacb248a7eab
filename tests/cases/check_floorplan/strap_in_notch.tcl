# expect: keep-outs
# Runs one more VSS strap on M8 across the notch.
set net [$block findNet VSS]
set wire [odb::dbSWire_create $net ROUTED]
set die [$block getDieArea]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M8] \
  [expr {[$die xMax] / 2}] [expr {[$die yMax] - 20000}] [$die xMax] [expr {[$die yMax] - 18400}] STRIPE
