# Last repairs on the routed layout, judged on extracted wires

source [file join [file dirname [info script]] load_corners.tcl]
set result_dir $::env(FLOW_RESULTS)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set ::clock_tree_built 1
load_stage $result_dir/9_route.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
foreach corner $corners {
  read_spef -corner $corner $result_dir/9_route.spef
}
report_stage eco_before

# What is left. Hold below the margin is mended too: sign-off read hold at
# FF within about a picosecond of this stage's figure, and a layout that
# came out of routing at +0.2 ps (scan links from lane 1's counters into the
# shared event counters) would otherwise go to sign-off with nothing to
# spare.
set hold_margin 5
set setup_slack [worst_setup_slack]
set hold_slack [worst_hold_slack]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "ECO: setup %.1f ps, hold %.1f ps, %d limit violations" $setup_slack $hold_slack $limits]

if {$setup_slack < 0 || $hold_slack < $hold_margin || $limits > 0} {
  set block [ord::get_db_block]

  # Every cell that stands is locked, so that only new and resized ones
  # move when the rows are legalized again.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }

  global_route -start_incremental
  repair_setup_and_hold $hold_margin

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr changed
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      incr changed
    }
  }
  puts "ECO: $changed new or resized cells"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  check_antennas
}

check_spare_list $result_dir/spares.txt
save_stage 9_eco

annotate_parasitics $result_dir/9_eco.spef
report_stage eco
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $report_dir/eco_hold.rpt
