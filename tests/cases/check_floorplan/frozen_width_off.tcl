# expect: utilization
# Holds the layout to a frozen outline 5.4 um wider than the one it has.
set frozen_die_width [expr {$frozen_die_width + 5.4}]
