# First global placement, before the scan chains are stitched

source [file join [file dirname [info script]] load.tcl]
set result_dir $::env(FLOW_RESULTS)
load_stage $result_dir/3_pdn.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

global_placement -timing_driven -routability_driven -density $place_density

# Supplies of the buffers that placement added
global_connect

save_stage 4_global_place
