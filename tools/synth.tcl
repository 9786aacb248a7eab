# Synthesis at the slow corner: gatesyn tools/synth.tcl OUT_DIR LANES FILE_LIST

lassign $argv out_dir lanes file_list
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
file mkdir $out_dir

set_thread_count 6

# Libraries, LVT first: it sets the units and gives the flops
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $libs/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $libs/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells barred
# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an asynchronous
# set or reset, so every register must map to DFFHQN or DFFLQN for the swap.
# Flops come from LVT alone; logic may take any of the three thresholds.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL*
              DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Sources
set sources {}
foreach line [split [string trim [read [open $file_list]]] \n] {
  if {$line ne ""} { lappend sources [file join $root $line] }
}
read_rtl -top willamette_etx -parameter LANES=$lanes {*}$sources

# Registers as written, for the RTL check and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Lanes and units stay apart as modules, so each cell keeps its path
set_keep_hierarchy -all -across

# SYNTH_SDC names a build variant's functional constraints
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
  set func_sdc [file normalize $::env(SYNTH_SDC)]
} else {
  set func_sdc $root/constraints/func.sdc
}
read_sdc -read_dir /opt/signoff $func_sdc

# Synthesis aims at a late derate 5% over layout's, for what the clock
# tree, the scan flops and routing will take.
set_timing_derate -late 1.10 -cell_delay

# Instantiated clock gates stay, also those whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The revision field's tie cells stay, the open one of each pair too, so a
# metal change can move a bit from one to the other
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ TIE*"]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
write_netlist -flat -paths $out_dir/willamette_etx.v
write_hints $out_dir/hints
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
