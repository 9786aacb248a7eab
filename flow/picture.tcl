# Layout picture or heat map from a stage's DEF, for openroad with the offscreen Qt platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x256} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The supply straps would cover the cells, and display controls need the
# interactive GUI, so this session drops the straps before drawing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  }
}

# Heat map
# The congestion map is the global router's, so this session routes the
# design again with the layers and derating of the flow's route stage.
source [file join [file dirname [info script]] settings.tcl]
set heat_map [expr {[info exists ::env(PICTURE_MAP)] ? $::env(PICTURE_MAP) : "none"}]
set options [list -display_option [list Misc/Instances/Names false]]
switch $heat_map {
  none {}
  density {
    lappend options -display_option [list "Heat Maps/Placement Density" true]
  }
  congestion {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    global_route -allow_congestion
    lappend options -display_option [list "Heat Maps/Routing Congestion" true]
  }
  default {
    error "PICTURE_MAP must be none, density or congestion, not $heat_map"
  }
}

# The image spans the die exactly, or the zoomed view that the marks give,
# so that flow/picture_labels.py can place its labels by coordinates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Wires of the listed nets, one segment a line in um
# The decoder gives 0 to 3 at the start of a path, 4 or 5 for a point and
# 12 at the end. A via changes the layer, so it is read at every point.
set wires {}
if {[info exists ::env(PICTURE_NETS)]} {
  set handle [open $::env(PICTURE_NETS)]
  set names [split [string trim [read $handle]] \n]
  close $handle
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "picture: no net $name" }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set code [$decoder next]] != 12} {
      if {$code <= 3} {
        set last {}
      } elseif {$code == 4 || $code == 5} {
        set point [lmap value [$decoder getPoint] { expr {$value / double($dbu)} }]
        if {[llength $last] && $point ne $last} {
          lappend wires [list $name [[$decoder getLayer] getName] {*}$last {*}$point]
        }
        set last $point
      }
    }
  }
}

# Zoomed view: the wires' bounding box and PICTURE_ZOOM um round it
if {[info exists ::env(PICTURE_ZOOM)]} {
  if {![llength $wires]} { error "picture: PICTURE_ZOOM needs the wires of PICTURE_NETS" }
  set margin $::env(PICTURE_ZOOM)
  set xs {}
  set ys {}
  foreach segment $wires {
    lassign $segment name layer x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  lassign $area die_left die_bottom die_right die_top
  set area [list [expr {max($die_left, [::tcl::mathfunc::min {*}$xs] - $margin)}] \
    [expr {max($die_bottom, [::tcl::mathfunc::min {*}$ys] - $margin)}] \
    [expr {min($die_right, [::tcl::mathfunc::max {*}$xs] + $margin)}] \
    [expr {min($die_top, [::tcl::mathfunc::max {*}$ys] + $margin)}]]
}

set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -area $area -width $width {*}$options $::env(PICTURE_FILE)

# Die, notch, macros and pins for the labels, in um
if {[info exists ::env(PICTURE_MARKS)]} {
  proc microns {box} {
    global dbu
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  set marks [open $::env(PICTURE_MARKS) w]
  puts $marks "die [microns $die]"
  puts $marks "notch [microns [[lindex [$block getObstructions] 0] getBBox]]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts $marks "macro [$inst getName] [microns [$inst getBBox]]"
    }
  }
  set islands {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> island]} {
      set box [$inst getBBox]
      if {[dict exists $islands $island]} {
        lassign [dict get $islands $island] left bottom right top
        dict set islands $island [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
          [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
      } else {
        dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict for {island box} $islands {
    puts $marks "spare $island [join [lmap value $box { format %.3f [expr {$value / double($dbu)}] }]]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      puts $marks "pin [$bterm getName] [microns [$pin getBBox]]"
    }
  }

  if {[info exists ::env(PICTURE_ZOOM)]} {
    puts $marks "view [join [lmap value $area { format %.3f $value }]]"
  }
  foreach segment $wires {
    lassign $segment name layer x1 y1 x2 y2
    puts $marks "wire $name $layer [format {%.3f %.3f %.3f %.3f} $x1 $y1 $x2 $y2]"
  }
  close $marks
}
