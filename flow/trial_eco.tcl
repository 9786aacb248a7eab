# Trial metal-only change on the final layout, from spare and revision cells

source [file join [file dirname [info script]] load_corners.tcl]
set start_db $::env(ECO_START)
set result_dir $::env(ECO_RESULTS)
set report_dir $result_dir/reports
file mkdir $report_dir
set ::clock_tree_built 1
load_stage $start_db

set block [ord::get_db_block]
set spare_list [file join [file dirname $start_db] spares.txt]
check_spare_list $spare_list
file copy -force $spare_list $result_dir/spares.txt

# Timing of the start
set start_spef [file rootname $start_db].spef
if {[file exists $start_spef]} {
  foreach corner $corners {
    read_spef -corner $corner $start_spef
  }
  report_stage eco_start
}

# Every cell as it stands, to show afterwards that only metal changed
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Moves a pin onto a net, made if it does not exist; "" leaves the pin
# open. The nets on both sides are kept for rerouting. Spare and revision
# cells and the tie nets are dont_touch, which the database enforces on
# connections too, so the mark is lifted for the move and put back.
proc move_pin {instance pin net_name} {
  global block touched edits
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} { error "eco: no instance $instance" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $instance/$pin" }
  set old [$iterm getNet]
  set net "NULL"
  if {$net_name ne ""} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  }
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  set old_name "-"
  if {$old ne "NULL"} {
    set old_name [$old getName]
    $iterm disconnect
    lappend touched $old
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    lappend touched $net
  }
  foreach object $marked { $object setDoNotTouch 1 }
  puts $edits [format "%-60s %-4s %-50s -> %s" $instance $pin $old_name [expr {$net_name eq "" ? "-" : $net_name}]]
}

# First spare of a kind in an island that is still unused: every input but
# the clock on the island's tie net and the outputs open
proc free_spare {island kind} {
  global block
  for {set n 0} {[set inst [$block findInst ${island}_${kind}_$n]] ne "NULL"} {incr n} {
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${island}_low"} { set free 0 }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} { return [$inst getName] }
  }
  error "eco: no free $kind in $island"
}

# Net at the root of a clock tree: the clock gate's output or the port
proc clock_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

set touched {}
set edits [open $report_dir/eco_edits.rpt w]

# Edits
# The global router follows every connection made from here on.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# Revision field from 0x11 to 0x13
# A bit that changes moves its net to the other cell of its pair, which
# hands its open net to the cell the bit leaves.
set revision 0x13
for {set bit 0} {$bit < 8} {incr bit} {
  set high u_regs.u_revision.u_bit${bit}_hi
  set low u_regs.u_revision.u_bit${bit}_lo
  set high_net [[[$block findInst $high] findITerm H] getNet]
  set low_net [[[$block findInst $low] findITerm L] getNet]
  if {$high_net eq "NULL" || $low_net eq "NULL"} { error "eco: revision bit $bit has an unconnected tie cell" }
  set now_high [expr {[llength [$high_net getITerms]] > 1}]
  if {$now_high == (($revision >> $bit) & 1)} continue
  set high_net [$high_net getName]
  move_pin $high H [$low_net getName]
  move_pin $low L $high_net
}

# Spare buffer into one load of a lane 0 output buffer net
# The descriptor byte bit has over 900 ps of setup slack into this gate.
set buffer_island spare_14
set buffer_net {gen_lane\[0\].u_lane.u_coder.u_out_buffer._0146_}
set buffer_load {gen_lane\[0\].u_lane.u_coder.u_out_buffer._2279_}
set buffer_load_pin A2
set buffer [free_spare $buffer_island buf]
move_pin $buffer A $buffer_net
move_pin $buffer Y ${buffer}_y
move_pin $buffer_load $buffer_load_pin ${buffer}_y

# Spare flop into the error-clear pulse of the slice-dropped flag
# The pulse for bit 3 (ERR_SLICE_DROPPED) reaches the event counters one
# cycle later. The spare flop has only QN, so a spare inverter of the same
# island restores the polarity.
set flop_island spare_21
set flop_load {u_regs.error_clear\[3\]$_SDFF_PP0_}
set flop_net [[[$block findInst $flop_load] findITerm D] getNet]
set flop [free_spare $flop_island flop]
set inverter [free_spare $flop_island inv]
set flop_clock [clock_root [[[$block findInst $flop] findITerm CLK] getNet]]
set load_clock [clock_root [[[$block findInst $flop_load] findITerm CLK] getNet]]
if {$flop_clock ne $load_clock} { error "eco: $flop is on clock $flop_clock, $flop_load on $load_clock" }
move_pin $flop D [$flop_net getName]
move_pin $flop QN ${flop}_qn
move_pin $inverter A ${flop}_qn
move_pin $inverter Y ${inverter}_y
move_pin $flop_load D ${inverter}_y
close $edits

# Incremental route
# Every net that gained or lost a pin loses its wires and is routed again.
set touched [lsort -unique $touched]
set rerouted {}
foreach net $touched {
  if {[set wire [$net getWire]] ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted [$net getName]
}
puts "ECO: [llength $rerouted] nets to route: [join $rerouted {, }]"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
utl::teeStringBegin
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set counts [regexp -all -inline {Number of violations = (\d+)} [utl::teeStringEnd]]
if {![llength $counts]} { error "eco: the router gave no violation count" }
set violations [lindex $counts end]
puts "ECO: router violations [lindex $counts 1] after the first pass, $violations at the end"
if {$violations} { error "eco: $violations router violations, see $report_dir/eco_drc.rpt" }
check_antennas

# Checks
# Only wires may differ from the start: every instance keeps its master,
# place and orientation.
check_spare_list $result_dir/spares.txt
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} { lappend changed $name }
}
if {[llength $changed] || [dict size $cells_before] != [llength [$block getInsts]]} {
  error "eco: cells changed: [lrange $changed 0 9]"
}

# Revision as the tie cells now give it
set read_back 0
for {set bit 0} {$bit < 8} {incr bit} {
  set net [[[$block findInst u_regs.u_revision.u_bit${bit}_hi] findITerm H] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set read_back [expr {$read_back | (1 << $bit)}] }
}
if {$read_back != $revision} { error [format "eco: revision reads 0x%02X, not 0x%02X" $read_back $revision] }
puts [format "ECO: revision 0x%02X, %d instances unchanged" $read_back [dict size $cells_before]]

save_stage 10_final
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $fillers $result_dir/10_final.v

# Timing on extracted wires
annotate_parasitics $result_dir/10_final.spef
report_stage eco
file delete $report_dir/eco_paths.rpt
foreach net [list ${buffer}_y $buffer_net ${inverter}_y [$flop_net getName]] {
  report_checks -path_delay max -through [get_nets $net] -digits 1 >> $report_dir/eco_paths.rpt
  report_checks -path_delay min -through [get_nets $net] -digits 1 >> $report_dir/eco_paths.rpt
}
