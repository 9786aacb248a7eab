# Fill, then the final database, DEF, netlist and parasitics

source [file join [file dirname [info script]] load_corners.tcl]
set result_dir $::env(FLOW_RESULTS)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set ::clock_tree_built 1
load_stage $result_dir/9_eco.odb

# Fill
# Filler cells only: the kit's decap cells carry M1 shapes that can break
# spacing to the finished wires. Each threshold has its own, since the
# implant of a gap follows its neighbours.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

check_spare_list $result_dir/spares.txt
save_stage 10_final
write_verilog -remove_cells $fillers $result_dir/10_final.v

# Parasitics come after the DEF, since extraction drops the router's patches.
annotate_parasitics $result_dir/10_final.spef

report_stage final
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $report_dir/final_hold.rpt
report_clock_skew > $report_dir/final_skew.rpt
file delete $report_dir/final_latency.rpt
foreach corner $corners {
  report_clock_latency -scenes $corner >> $report_dir/final_latency.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_design_area > $report_dir/final_area.rpt
