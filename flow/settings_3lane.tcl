# Three-lane derivative: the block's layout settings in an outline of its own

# Floorplan
# Frozen at the derivative's RTL freeze, which placement reached with no
# register stage: 344.142 x 230.310 um, derived from 22,629 um2 of cells
# and 9,281 um2 of macros at 53% of the core inside the L.
set frozen_die_width 344.142

# Spares
# Islands need no room round the bump pads, which are M9 supply pins with
# no port buffers under them. At this outline the pads' keep-outs closed the
# southwest corner and the channels between the south macros to islands.
set spare_keepout_supply_pins 0
