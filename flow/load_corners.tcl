# Libraries by corner, for the stages from the clock tree on

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/spare_list.tcl
set_thread_count $threads

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x256}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

# Corners
# Setup is closed at SS and hold at SS and FF. The SRAMs have one typical
# view, which serves every corner under the SDC's 10% derate. A script that
# wants other corners names them before it sources this file.
if {![info exists corners]} {
  set corners {slow fast}
}
set process_of {slow SS typical TT fast FF}
define_corners {*}$corners
set lib_dir $platform_dir/lib/NLDM
foreach corner $corners {
  set process [dict get $process_of $corner]
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                    SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

set_dont_use $barred_cells

# Options that only some routers take, here none; PNR_HOOKS names a file
# that gives them for the router in use.
proc clock_tree_options {skew slew} { return {} }
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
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

proc load_stage {database} {
  global platform_dir
  read_db $database
  read_constraints
  source $platform_dir/setRC.tcl
}

proc save_stage {name} {
  global result_dir
  write_db $result_dir/$name.odb
  write_def $result_dir/$name.def
}

# Extracts the routed wires into a SPEF and times every corner with it
proc annotate_parasitics {spef} {
  global platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Design rules, setup and hold in the functional mode, in which scan_en is
# free, so that the shift paths and the enable's own buffer tree are
# repaired too
proc repair_setup_and_hold {hold_margin} {
  global setup_margin
  repair_design
  if {$setup_margin > 0} {
    repair_timing -setup -setup_margin $setup_margin
  } else {
    repair_timing -setup
  }
  repair_timing -hold -hold_margin $hold_margin
}

# Worst slacks in ps
proc worst_setup_slack {} {
  sta::time_sta_ui [sta::worst_slack_cmd max]
}
proc worst_hold_slack {} {
  sta::time_sta_ui [sta::worst_slack_cmd min]
}

# Writes a stage's figures for the runs table
proc report_stage {stage} {
  global report_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set setup [worst_setup_slack]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [worst_hold_slack]
  set file [open $report_dir/${stage}_figures.rpt w]
  puts $file [format "setup_wns_ps %.1f" [expr {min(0.0, $setup)}]]
  puts $file [format "setup_worst_slack_ps %.1f" $setup]
  puts $file [format "setup_tns_ps %.1f" $tns]
  puts $file [format "hold_worst_slack_ps %.1f" $hold]
  puts $file "max_slew_violations [sta::max_slew_violation_count]"
  puts $file "max_capacitance_violations [sta::max_capacitance_violation_count]"
  puts $file "max_fanout_violations [sta::max_fanout_violation_count]"
  puts $file "cells $cells"
  puts $file [format "cell_area_um2 %.0f" $area]
  puts $file [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  close $file
  puts "Figures of $stage:"
  puts [exec cat $report_dir/${stage}_figures.rpt]
}
