# Floorplan: the L outline, macros, pins and taps

source [file join [file dirname [info script]] load.tcl]
set result_dir $::env(FLOW_RESULTS)

read_verilog $::env(FLOW_NETLIST)
link_design willamette_etx
bar_cells
read_constraints
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The die is a 3:2 box whose northeast corner (notch_width_share of the
# width by notch_height_share of the height) is not ours. Widen the box a
# site at a time until the cells and macros fill target_utilization of the
# core inside the L.
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

set needed [expr {($cell_area + $macro_area) / $target_utilization}]
set l_share [expr {1.0 - $notch_width_share * $notch_height_share}]
set die_width [expr {sqrt($needed * $aspect_width_over_height / $l_share)}]
if {$frozen_die_width ne ""} {
  set die_width $frozen_die_width
  set needed 0
}
while 1 {
  set core_width [snap_up [expr {$die_width - 2 * $core_margin}] $site_width]
  set core_height [snap_up [expr {$core_width / $aspect_width_over_height}] $row_height]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set notch_x [expr {2 * $core_margin + [snap_up [expr {(1 - $notch_width_share) * $die_width - 2 * $core_margin}] $site_width]}]
  set notch_y [expr {2 * $core_margin + [snap_up [expr {(1 - $notch_height_share) * $die_height - 2 * $core_margin}] $row_height]}]
  set core_l_area [expr {$core_width * $core_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
  if {$core_l_area >= $needed} break
  set die_width [expr {$die_width + $site_width}]
}
set utilization [expr {($cell_area + $macro_area) / $core_l_area}]

puts "Outline"
puts [format "  cells %.1f um2, macros %.1f um2, target utilization %.0f%%" $cell_area $macro_area [expr {100 * $target_utilization}]]
puts [format "  die %.3f x %.3f um, core %.3f x %.3f um (margin %.2f)" $die_width $die_height $core_width $core_height $core_margin]
puts [format "  notch x >= %.3f, y >= %.3f: %.3f x %.3f um" $notch_x $notch_y [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]
puts [format "  north arm %.3f um tall, east arm %.3f um tall" [expr {$die_height - $notch_y}] $notch_y]
puts [format "  core L %.1f um2, utilization %.1f%%" $core_l_area [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Notch
# Rows that reach into the notch end one core margin short of it, as they
# do at the die edge; then the notch is closed to cells and to metal on
# every layer, so neither placement, routing nor the grid enters it.
set row_end [expr {round(($notch_x - $core_margin) * $dbu)}]
set row_top [expr {round(($notch_y - $core_margin) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_top || [$box xMax] <= $row_end} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($row_end - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}
odb::dbBlockage_create $block $row_end $row_top [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
                 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch_box
}

# Macros
# Each macro is found by its path and placed from the data flow. The
# SRAM pins lie on one vertical M4 edge: R0 puts them west, MY east.
# The database keeps the netlist's escapes in names (gen_lane\[0\]).
proc find_macro {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp $pattern $name]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "macro $pattern: [llength $found] instances" }
  return [lindex $found 0]
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Room on the pin edge for the hold buffers of its input pins
proc pin_channel {inst} {
  global block dbu hold_buffers_per_pin hold_buffer_density pin_channel_least macro_row_halo
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
  set inputs 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} { incr inputs }
  }
  lassign [macro_size $inst] width height
  set room [expr {$hold_buffers_per_pin * $inputs * $buffer_area / ($height * $hold_buffer_density)}]
  set channel [expr {max($pin_channel_least, 2 * $macro_row_halo + $room)}]
  puts [format "  %-50s %3d inputs, hold room %.2f um, channel %.2f um" [$inst getName] $inputs $room $channel]
  return $channel
}

# Puts a macro's lower left corner at (x, y), on the M4 track grid in y and
# on a common multiple of the site and M5 pitches in x
proc place_sram {inst x y orient} {
  set x [snap_down $x 0.432]
  set y [snap_down $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return $x
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set arm_right [expr {$notch_x - $core_margin}]
set arm_bottom [expr {$notch_y - $core_margin}]

puts "Macros"
set lanes 0
while {![catch {find_macro "^gen_lane\\\[$lanes\\\]\\.u_lane\\.u_neighbor\\.u_line_ram"}]} { incr lanes }
for {set lane 0} {$lane < $lanes} {incr lane} {
  set line($lane) [find_macro "^gen_lane\\\[$lane\\\]\\.u_lane\\.u_neighbor\\.u_line_ram"]
  set context($lane) [find_macro "^gen_lane\\\[$lane\\\]\\.u_lane\\.u_coder\\.u_ctx_ram"]
  set output($lane) [find_macro "^gen_lane\\\[$lane\\\]\\.u_lane\\.u_coder\\.u_out_ram"]
}
set fifo [find_macro {^u_in_fifo\.u_ram}]
set param [find_macro {^u_rewriter\.u_param_ram}]
puts "  $lanes lanes"

if {$lanes != 2 && $lanes != 3} { error "floorplan: no macro plan for $lanes lanes" }

# Line SRAMs: upright along the north edge of the north arm, lane 1's
# against the notch facing east into its channel, which leads south to the
# inside corner, and lane 0's back to back with it facing west into the
# north arm. With three lanes, lane 2's stands on the east edge of the east
# arm facing west into its lane.
lassign [macro_size $line(0)] line_width line_height
set x [place_sram $line(1) [expr {$arm_right - [pin_channel $line(1)] - $line_width}] \
         [expr {$core_top - $line_height}] MY]
set x [expr {$x - $line_width}]
place_sram $line(0) $x [expr {$core_top - $line_height}] R0
pin_channel $line(0)
if {$lanes == 3} {
  pin_channel $line(2)
  place_sram $line(2) [expr {$core_right - $line_width - $macro_row_halo}] \
    [expr {$arm_bottom / 2 - $line_height / 2}] R0
}

# Input FIFO: behind the input pins in the middle of the west edge, facing
# the dispatcher between it and the pins
lassign [macro_size $fifo] fifo_width fifo_height
set dispatcher_strip [expr {0.1 * $die_width}]
place_sram $fifo [expr {$core_left + $dispatcher_strip + [pin_channel $fifo]}] \
  [expr {$die_height / 2 - $fifo_height / 2}] R0

# Context macros beside their coders: lane 0 in the northwest corner of
# the north arm. With two lanes, lane 1 on the east edge of the east arm.
# With three, lane 1 under the inside corner and lane 2 under the notch
# halfway along the east arm, both facing west, since lane 2's line SRAM
# takes the east edge.
lassign [macro_size $context(0)] context_width context_height
place_sram $context(0) [expr {$core_left + $macro_row_halo}] [expr {$core_top - $context_height - $macro_row_halo}] MY
pin_channel $context(0)
if {$lanes == 2} {
  pin_channel $context(1)
  place_sram $context(1) [expr {$core_right - $context_width - $macro_row_halo}] \
    [expr {$arm_bottom / 2 - $context_height / 2}] R0
} else {
  place_sram $context(1) [expr {$arm_right + [pin_channel $context(1)]}] \
    [expr {$arm_bottom - $context_height - $macro_row_halo}] R0
  place_sram $context(2) [expr {($arm_right + $core_right) / 2}] \
    [expr {$arm_bottom - $context_height - $macro_row_halo}] R0
  pin_channel $context(2)
}

# South edge: lane 0 output buffer and the parameter memory west of the
# output pins facing east, the other output buffers east of them facing
# west, so the rewriter sits between them right behind the pins.
lassign [macro_size $output(0)] output_width output_height
lassign [macro_size $param] param_width param_height
set y [expr {$core_bottom + $macro_row_halo}]
set x [place_sram $param [expr {$die_width / 3 - [pin_channel $param] - $param_width}] $y MY]
place_sram $output(0) [expr {$x - [pin_channel $output(0)] - $output_width}] $y MY
set x [expr {2 * $die_width / 3}]
for {set lane 1} {$lane < $lanes} {incr lane} {
  set x [place_sram $output($lane) [snap_up [expr {$x + [pin_channel $output($lane)]}] 0.432] $y R0]
  set x [expr {$x + $output_width}]
}

# Pins
# Stream pins take the middle third of their edge, the register port the
# lower part of the west edge at the southwest corner, scan above it in the
# lower third, and the core clock enters mid-west, facing the inside corner.
proc ports {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return $names
}
proc micron {value} { format %.3f $value }

# A build variant that must fit another layout's slot copies that layout's
# pins from its DEF: shape, layer, place and status.
proc copy_pins {def} {
  global block dbu
  set handle [open $def]
  set text [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != $dbu} {
    error "floorplan: $def is not in the database's units"
  }
  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
    error "floorplan: $def has no pins"
  }
  set copied 0
  foreach entry [regexp -all -inline -- {- \S+ \+ NET [^;]*;} $section] {
    regexp {^- (\S+) } $entry -> name
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
        || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> status x y]} {
      error "floorplan: cannot read the pin $name in $def"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: $def has a pin $name, which the design lacks" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    # The database calls DEF's FIXED FIRM.
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr copied
  }
  if {$copied != [llength [$block getBTerms]]} {
    error "floorplan: $def gives $copied pins for [llength [$block getBTerms]] ports"
  }
  puts "floorplan: $copied pins copied from $def"
}

if {$pin_source ne ""} {
  copy_pins $pin_source
} else {
  set third_x [expr {$die_width / 3}]
  set third_y [expr {$die_height / 3}]
  set clock_y [expr {$die_height / 2}]
  place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 $clock_y] -force_to_die_boundary
  set_io_pin_constraint -pin_names [ports {^rst_n$}] \
    -region left:[micron [expr {$clock_y + 1}]]-[micron [expr {$clock_y + 3}]]
  set_io_pin_constraint -pin_names [ports {^s_axis_}] \
    -region left:[micron $third_y]-[micron [expr {2 * $third_y}]]
  set_io_pin_constraint -pin_names [ports {^m_axis_}] \
    -region bottom:[micron $third_x]-[micron [expr {2 * $third_x}]]
  set register_top [expr {0.6 * $third_y}]
  set_io_pin_constraint -pin_names [ports {^reg_}] -region left:[micron $core_margin]-[micron $register_top]
  set_io_pin_constraint -pin_names [ports {^scan_}] \
    -region left:[micron [expr {$register_top + 1}]]-[micron [expr {$third_y - 1}]]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude top:[micron $notch_x]-[micron $die_width] -exclude right:[micron $notch_y]-[micron $die_height]

}

# Taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

report_design_area
save_stage 1_floorplan
