# Libraries and views shared by every stage, at the slow corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/spare_list.tcl
set_thread_count $threads

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x256} {
  read_lef $platform_dir/lef/$macro.lef
}

set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                  SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Cells barred as in synthesis: no flop without a scan twin, and every flop
# in LVT, so that repair keeps the scan flops LVT too
proc bar_cells {} {
  global barred_cells
  set_dont_use $barred_cells
}

# Reads the functional SDC and stops on a constraint that names nothing
proc read_constraints {} {
  global mode_sdc
  utl::teeStringBegin
  read_sdc [dict get $mode_sdc func]
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|does nothing).*$} $messages]
  if {[llength $unmatched]} {
    error "constraints that match nothing:\n[join $unmatched \n]"
  }
}

# Reads the design as the earlier stage left it
proc load_stage {database} {
  global platform_dir
  read_db $database
  bar_cells
  read_constraints
  source $platform_dir/setRC.tcl
}

# Writes a stage's database and DEF
proc save_stage {name} {
  global result_dir
  write_db $result_dir/$name.odb
  write_def $result_dir/$name.def
}
