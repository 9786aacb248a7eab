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

# The image spans the die exactly, so that flow/picture_labels.py can place
# its labels by coordinates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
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
  close $marks
}
