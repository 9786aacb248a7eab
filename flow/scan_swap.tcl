# Scan swap: every flop becomes its scan twin, with scan_en on SE

source [file join [file dirname [info script]] load.tcl]
set result_dir $::env(FLOW_RESULTS)
load_stage $result_dir/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# ASAP7's scan flops have only QN, so DFFHQN maps to SDFH and DFFLQN to
# SDFL of the same drive and threshold. The twin has two pins more, which
# the database refuses to swap in place, so each flop is made anew under
# its own name. SI stays open until the chains are stitched.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      lappend refused "[$inst getName] ($master)"
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^DFF|^DH|^DL|^SDF} $master]} {
    lappend refused "[$inst getName] ($master)"
  }
}

puts "Scan swap: $swapped flops"
if {[llength $refused]} {
  error "flops left without a scan twin: [lrange $refused 0 9] ([llength $refused] in all)"
}

save_stage 2_scan
