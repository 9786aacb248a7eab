# Timing of a final layout in one mode at one corner, for the metal
# revision's before-and-after tables. One corner a session, as sign-off
# times them.

set corner $::env(TIMING_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] load_corners.tcl]
set layout $::env(TIMING_LAYOUT)
set mode $::env(TIMING_MODE)
set out [open $::env(TIMING_OUT) w]
set ::clock_tree_built 1

read_db $layout/10_final.odb
read_sdc $flow_dir/../constraints/$mode.sdc
source $platform_dir/setRC.tcl
read_spef $layout/10_final.spef

# Worst paths
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $out [format "mode %s corner %s setup_ps %.1f hold_ps %.1f tns_ps %.1f" $mode $corner $setup $hold \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  puts $out [format "worst %s: %s -> %s %.1f ps" $delay [get_full_name [$path startpoint]] \
    [get_full_name [$path endpoint]] [sta::time_sta_ui [$path slack]]]
}

# Paths through the nets that the metal revision made or rerouted
set eco_nets $layout/reports/eco_nets.txt
if {[file exists $eco_nets]} {
  set handle [open $eco_nets]
  set names [split [string trim [read $handle]] \n]
  close $handle
  foreach name $names {
    if {![string match eco_* $name]} continue
    foreach delay {max min} {
      set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -sort_by_slack -group_path_count 1]
      if {![llength $paths]} {
        puts $out "through $name $delay: no constrained path"
        continue
      }
      set path [lindex $paths 0]
      puts $out [format "through %s %s: %s -> %s %.1f ps" $name $delay [get_full_name [$path startpoint]] \
        [get_full_name [$path endpoint]] [sta::time_sta_ui [$path slack]]]
    }
  }
}

# Clock arrival at the sinks of one leaf net, and its spread
if {[info exists ::env(TIMING_LEAF)]} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets $::env(TIMING_LEAF)] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    puts $out [format "leaf %s sink %s arrival %.1f ps" $::env(TIMING_LEAF) [get_full_name $pin] $arrival]
  }
  set arrivals [lsort -real $arrivals]
  puts $out [format "leaf %s sinks %d skew %.1f ps" $::env(TIMING_LEAF) [llength $arrivals] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
close $out
