# Global route, repair on its wires, then detailed route

source [file join [file dirname [info script]] load_corners.tcl]
set result_dir $::env(FLOW_RESULTS)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set ::clock_tree_built 1
load_stage $result_dir/7_cts.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_wire_rc -clock -layer M5

# Global route
# An overflow stops the stage here, with the congestion report written.
global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
# From here to sign-off hold at FF lost about 2 ps (10 ps asked, 8.3 ps
# signed off), mostly on scan paths between neighbouring flops, so the
# margin is 14 ps to keep sign-off hold near 12 ps.
set hold_margin 14
global_route -start_incremental
repair_setup_and_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_repaired.rpt

check_spare_list $result_dir/spares.txt
save_stage 8_groute

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/groute_hold.rpt
report_stage groute
set setup_slack [worst_setup_slack]
set hold_slack [worst_hold_slack]

# Detailed routing starts only from a layout that nearly meets the clock:
# a miss of more than 2% of the period at global route is mended first.
set setup_floor -25
if {$setup_slack < $setup_floor || $hold_slack < 0} {
  error [format "global route misses timing (setup %.1f ps, hold %.1f ps): no detailed route" $setup_slack $hold_slack]
}

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
# The kit has neither antenna rules nor a diode cell, so there is nothing to
# repair; the check stays so that a rule deck with them is seen.
check_antennas

check_spare_list $result_dir/spares.txt
save_stage 9_route

annotate_parasitics $result_dir/9_route.spef
report_stage route
