# Placement after stitching, with the timing at the slow corner

source [file join [file dirname [info script]] load.tcl]
set result_dir $::env(FLOW_RESULTS)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
load_stage $result_dir/5_spares.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

global_placement -incremental -timing_driven -routability_driven -density $place_density

# Ports and design rules
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
improve_placement
check_placement -verbose

check_spare_list $result_dir/spares.txt
save_stage 6_place
write_verilog $result_dir/6_place.v

# Reports
estimate_parasitics -placement
report_design_area > $report_dir/place_area.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 \
  > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_wns -digits 1 > $report_dir/place_slack.rpt
report_tns -digits 1 >> $report_dir/place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
