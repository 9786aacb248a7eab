# Layout settings by stage. Lengths in um

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads 6

# Floorplan
set target_utilization 0.53
set aspect_width_over_height 1.5
set notch_width_share 0.45
set notch_height_share 0.5
set core_margin 1.08
# Empty until RTL freeze, when the derived die width is written here and
# the outline stops following the synthesized area. Frozen at RTL freeze:
# 290.574 x 194.670 um, derived from 15,744 um2 of cells and 6,940 um2 of
# macros at 53% of the core inside the L.
set frozen_die_width 290.574
set row_height 0.27
set site_width 0.054

# Macros
# A ring of 2.16 um (8 rows) stays free of rows round every macro. On the
# pin edge we also leave room for five hold buffers per input pin at half
# density, since the SRAM pins need 50 ps of hold at every corner, and
# never less than a 10 um channel for the escape wires.
set macro_row_halo 2.16
set hold_buffers_per_pin 5
set hold_buffer_density 0.5
set pin_channel_least 10.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set bump_pitch 50.0
set bump_pad 16.0

# Taps
set tap_distance 25

# Placement
set place_density 0.62
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
