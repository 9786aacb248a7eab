# Gate netlist of a placed or routed DEF, for simulation

set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/settings.tcl
set_thread_count 2

foreach name {NETLIST_DEF NETLIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "write_netlist: $name is not set" }
}
if {![file readable $::env(NETLIST_DEF)]} { error "write_netlist: $::env(NETLIST_DEF) cannot be read" }

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x256} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
