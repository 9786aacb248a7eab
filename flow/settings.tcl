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
# FLOW_PIN_SOURCE names a DEF whose pins a build variant copies
set pin_source [expr {[info exists ::env(FLOW_PIN_SOURCE)] ? $::env(FLOW_PIN_SOURCE) : ""}]

# Power grid
set bump_pitch 50.0
set bump_pad 16.0

# Taps
set tap_distance 25

# Repair
# Setup repair after the tree and on global routes aims at this much slack
# (ps) beyond the clock.
set setup_margin 0

# Placement
set place_density 0.62
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# Spares
# Islands of spare cells for metal-only fixes. Islands stand on a staggered
# lattice, every 2 x spare_lattice along a row of islands and spare_lattice
# between rows, which puts every point within spare_lattice (Manhattan) of
# a lattice point. The lattice is 4 um tighter than spare_reach, so an
# island moved off a macro or keep-out still covers its share. Islands
# stay spare_pin_keepout clear of every pin, where the port buffers sit.
set spare_reach 30.0
set spare_lattice 26.0
set spare_shift_most 10.0
set spare_pin_keepout 8.0
set spare_island_rows 4
# Releases 1.1 to 1.3 also keep islands clear of the bump pads (M9 supply
# pins), and their layouts stay as released.
set spare_keepout_supply_pins 1
# Kind, cell and count per island: for a fix of a few gates and one or two
# registers, at the drive and thresholds of the design's own logic (RVT x1)
# and registers (LVT scan flops). AO22 with an inverter is the 2:1 mux,
# since the library has no mux cell.
set spare_mix {
  inv   INVx1_ASAP7_75t_R    6
  buf   BUFx2_ASAP7_75t_R    2
  nand2 NAND2x1_ASAP7_75t_R  4
  nor2  NOR2x1_ASAP7_75t_R   4
  xor2  XOR2x2_ASAP7_75t_R   2
  xnor2 XNOR2x2_ASAP7_75t_R  2
  ao22  AO22x1_ASAP7_75t_R   3
  aoi21 AOI21x1_ASAP7_75t_R  3
  oai21 OAI21x1_ASAP7_75t_R  3
  flop  SDFHx1_ASAP7_75t_L   4
  tiehi TIEHIx1_ASAP7_75t_R  1
  tielo TIELOx1_ASAP7_75t_R  1
}

# Constraints and barred cells
# Flops come from LVT alone, and only those with a scan twin.
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
set mode_sdc [dict create func $constraints_dir/func.sdc shift $constraints_dir/shift.sdc]
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*
                  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}

# A build variant's own settings, such as the 900 MHz grade's, come last
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source $::env(FLOW_VARIANT)
}
