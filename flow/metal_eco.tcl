# Metal revision 0x12 on release 1.1's final layout: CONTROL[1] clears the
# error counters, built from spare cells with signal metal and vias only

set corners {slow typical fast}
source [file join [file dirname [info script]] load_corners.tcl]
set start_db $::env(ECO_START)
set result_dir $::env(ECO_RESULTS)
set report_dir $result_dir/reports
file mkdir $report_dir
set ::clock_tree_built 1
load_stage $start_db

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_dir [file dirname $start_db]
check_spare_list $start_dir/spares.txt
file copy -force $start_dir/spares.txt $result_dir/spares.txt

# Timing of the start
foreach corner $corners {
  read_spef -corner $corner [file rootname $start_db].spef
}
report_stage eco_start

# Every cell as it stands, to show afterwards that only metal changed
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Queries
# Instance names in the database keep the netlist's escapes (\[0\]), so
# names are compared without backslashes.
proc plain {name} { string map {\\ {}} $name }

proc instance_like {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] instances match $pattern" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is open" }
  return $net
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "NULL" }
  return [$driver getInst]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc master_of {inst} { [$inst getMaster] getName }

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {a b} {
  global dbu
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {hypot($ax - $bx, $ay - $by) / double($dbu)}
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

# Edits
# Moves a pin onto a net, made if it does not exist; "" leaves the pin
# open. The nets on both sides are kept for rerouting. Spare and revision
# cells and the tie nets are dont_touch, which the database enforces on
# connections too, so the mark is lifted for the move and put back.
set touched {}
set edits [open $report_dir/eco_edits.rpt w]

proc move_pin {inst pin net_name} {
  global block touched edits
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin [$inst getName]/$pin" }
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
  puts $edits [format "%-48s %-4s %-44s -> %s" [$inst getName] $pin $old_name [expr {$net_name eq "" ? "-" : $net_name}]]
}

# A spare is free while every input but the clock is on its island's tie
# net and every output is open
proc spare_free {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> island
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${island}_low"} { return 0 }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The free spare of a kind nearest to the cell that it will drive, logged
# with its island, distance and output net
set uses [open $report_dir/eco_spares.rpt w]
puts $uses [format "%-18s %-20s %-9s %9s  %-30s %s" spare cell island "um" "drives" "output net"]

set taken {}
proc take_spare {kind load output_net} {
  global block uses taken
  set best ""
  set nearest 1e9
  foreach inst [$block getInsts] {
    if {![regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]] || ![spare_free $inst]} continue
    if {[$inst getName] in $taken} continue
    set distance [distance_um $inst $load]
    if {$distance < $nearest} {
      set nearest $distance
      set best $inst
    }
  }
  if {$best eq ""} { error "eco: no free $kind spare left" }
  lappend taken [$best getName]
  regexp {^(spare_\d+)_} [$best getName] -> island
  puts $uses [format "%-18s %-20s %-9s %9.1f  %-30s %s" [$best getName] [master_of $best] $island $nearest \
    [plain [$load getName]] $output_net]
  return $best
}

# The global router follows every connection made from here on.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# The old clear and its cut
# The counter clear flop has only QN. Of the loads that its tree reaches,
# the gate that merges it with the core reset for the six error counters is
# the one to cut: everything behind it feeds error counters alone, so that
# one input moves to the new clear and no counter bit's logic is touched.
set clear_flop [instance_like {^u_regs\.counter_clear\$}]
set clear_n [pin_net $clear_flop QN]
set error_counters {^u_(dispatcher\.count_(bad_lane|channel_switch|bad_start_code)|event_counters\.count_(slice_dropped|slice_data_error|pass_through))\[}

# Register groups that a net reaches through logic: error, other or scan
set reach_memo {}
proc reaches {net} {
  global reach_memo error_counters
  set key [$net getName]
  if {[dict exists $reach_memo $key]} { return [dict get $reach_memo $key] }
  dict set reach_memo $key {}
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      if {$pin in {SI SE}} {
        lappend groups scan
      } elseif {[regexp $error_counters [plain [$inst getName]]]} {
        lappend groups error
      } else {
        lappend groups other
      }
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend groups {*}[reaches [$out getNet]] }
    }
  }
  set groups [lsort -unique $groups]
  dict set reach_memo $key $groups
  return $groups
}

# Walks the old clear's buffers and inverters, and lists each pin whose
# gate reaches error counters alone, with the clear's polarity there
set cut {}
set tree_buffers 0
set tree_pins 0
proc walk_clear {net inverted} {
  global cut tree_buffers tree_pins
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr tree_pins
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[[$inst getMaster] isSequential]} continue
    set out [pin_net $inst Y]
    set groups [reaches $out]
    if {$groups eq "error"} {
      lappend cut [list $inst [[$iterm getMTerm] getName] $inverted]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      if {"error" ni $groups} continue
      incr tree_buffers
      walk_clear $out [expr {[string match INV* $master] ? !$inverted : $inverted}]
    } elseif {"error" in $groups} {
      error "eco: [plain [$inst getName]] mixes error counters with other loads"
    }
  }
}
walk_clear $clear_n 1
if {![llength $cut]} { error "eco: no pin of the old clear's tree feeds error counters alone" }
puts "ECO: old clear: [llength $cut] pins to move, found among $tree_pins pins of its tree ($tree_buffers buffers on the way)"

# The new flop's D input
# clear_start takes a CONTROL write's data bit 0 through an AND tree. The
# new flop takes the same terms with data bit 1: the AND gate that holds
# bit 0 is opened up, and its other inputs join those of the top gate.
set clear_start [instance_like {^u_regs\.clear_start\$}]
set top [driver_of [pin_net $clear_start D]]
if {![string match AND* [master_of $top]]} { error "eco: clear_start's D comes from [master_of $top]" }
set wdata0_n [pin_net [instance_like {^u_reg_bridge\.xfer_wdata\[0\]\$}] QN]
set wdata1_n [pin_net [instance_like {^u_reg_bridge\.xfer_wdata\[1\]\$}] QN]
proc is_data0 {net} {
  global wdata0_n
  set driver [driver_of $net]
  expr {$driver ne "NULL" && [string match INV* [master_of $driver]] && [pin_net $driver A] eq $wdata0_n}
}
set terms {}
set opened 0
foreach net [input_nets $top] {
  set driver [driver_of $net]
  set holds_data0 0
  if {$driver ne "NULL" && [string match AND* [master_of $driver]]} {
    foreach inner [input_nets $driver] { if {[is_data0 $inner]} { set holds_data0 1 } }
  }
  if {$holds_data0} {
    incr opened
    foreach inner [input_nets $driver] { if {![is_data0 $inner]} { lappend terms $inner } }
  } else {
    lappend terms $net
  }
}
if {$opened != 1 || [llength $terms] != 6} {
  error "eco: clear_start's tree gives [llength $terms] terms with $opened gates on data bit 0, expected 6 and 1"
}

# Spare cells
# The flop sits nearest its twin clear_start, and each gate nearest the
# cell it drives. D is the AND of the six terms and data bit 1, whose flop
# gives it inverted: three NAND2 of term pairs, two NOR2 that give the AND
# of four terms and of two with bit 1, an AOI21 with B left on the tie-low
# net as their NAND2, and an inverter. Tie-high cells are not used: an
# unconnected cell that gains a net counts as an added cell at sign-off.
set flop [take_spare flop $clear_start eco_error_clear_start_n]
set d_gate [take_spare inv $flop eco_error_clear_d]
set nand_gate [take_spare aoi21 $d_gate eco_error_clear_n]
set and_0 [take_spare nor2 $nand_gate eco_error_clear_and_0]
set and_1 [take_spare nor2 $nand_gate eco_error_clear_and_1]
set pair_gates [list [take_spare nand2 $and_0 eco_error_clear_pair_0] [take_spare nand2 $and_0 eco_error_clear_pair_1] \
  [take_spare nand2 $and_1 eco_error_clear_pair_2]]

# The error counters' clear: counter_clear OR the new pulse, a NAND2 of
# the two flops' QN, nearest the first load that it takes over
set clear_gate [take_spare nand2 [lindex $cut 0 0] eco_error_counter_clear]
close $uses

# D cone
foreach gate $pair_gates index {0 1 2} {
  move_pin $gate A [[lindex $terms [expr {2 * $index}]] getName]
  move_pin $gate B [[lindex $terms [expr {2 * $index + 1}]] getName]
  move_pin $gate Y eco_error_clear_pair_$index
}
move_pin $and_0 A eco_error_clear_pair_0
move_pin $and_0 B eco_error_clear_pair_1
move_pin $and_0 Y eco_error_clear_and_0
move_pin $and_1 A eco_error_clear_pair_2
move_pin $and_1 B [$wdata1_n getName]
move_pin $and_1 Y eco_error_clear_and_1
move_pin $nand_gate A1 eco_error_clear_and_0
move_pin $nand_gate A2 eco_error_clear_and_1
move_pin $nand_gate Y eco_error_clear_n
move_pin $d_gate A eco_error_clear_n
move_pin $d_gate Y eco_error_clear_d
move_pin $flop D eco_error_clear_d
move_pin $flop QN eco_error_clear_start_n

# The new clear, in the polarity of each moved pin
move_pin $clear_gate A [$clear_n getName]
move_pin $clear_gate B eco_error_clear_start_n
move_pin $clear_gate Y eco_error_counter_clear
foreach entry $cut {
  lassign $entry inst pin inverted
  if {$inverted} { error "eco: [plain [$inst getName]]/$pin takes the clear inverted" }
  move_pin $inst $pin eco_error_counter_clear
}

# Clock
# The new flop must be on the register block's gated clock, as its twin.
set flop_clock [clock_root [pin_net $flop CLK]]
set twin_clock [clock_root [pin_net $clear_start CLK]]
set twin_leaf [open $report_dir/eco_leaf.txt w]
puts $twin_leaf [[pin_net $clear_start CLK] getName]
close $twin_leaf
if {$flop_clock ne $twin_clock} {
  puts "ECO: [$flop getName] is on $flop_clock, moved to its twin's leaf net under $twin_clock"
  move_pin $flop CLK [[pin_net $clear_start CLK] getName]
  set clock_moved 1
}

# Scan
# The new flop joins a core-clock chain between two neighbours that are on
# the register block's gated clock, nearest the flop. It takes the net that
# fed the second one's SI, hands its QN to that SI, and takes the second
# one's scan enable.
set chains_in [open $start_dir/scan_chains.txt]
set chain_lines [split [string trimright [read $chains_in]] \n]
close $chains_in
set best_pair ""
set nearest 1e9
set chain_domain ""
set previous ""
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> number domain]} {
    set chain_number $number
    set chain_domain $domain
    set previous ""
    continue
  }
  if {![string match "  *" $line]} continue
  set inst [$block findInst [string trim $line]]
  if {$inst eq "NULL"} { error "eco: scan list names [string trim $line], not in the layout" }
  if {$chain_domain ne "reg_clk" && $previous ne ""
      && [clock_root [pin_net $previous CLK]] eq $twin_clock && [clock_root [pin_net $inst CLK]] eq $twin_clock} {
    set distance [expr {[distance_um $flop $previous] + [distance_um $flop $inst]}]
    if {$distance < $nearest} {
      set nearest $distance
      set best_pair [list $previous $inst]
      set best_chain $chain_number
    }
  }
  set previous $inst
}
if {$best_pair eq ""} { error "eco: no core-clock chain has two neighbours on $twin_clock" }
lassign $best_pair scan_before scan_after
move_pin $flop SI [[pin_net $scan_after SI] getName]
move_pin $flop SE [[pin_net $scan_after SE] getName]
move_pin $scan_after SI eco_error_clear_start_n
puts [format "ECO: scan: %s between %s and %s (%.1f um both ways)" [$flop getName] \
  [plain [$scan_before getName]] [plain [$scan_after getName]] $nearest]

# Scan description with the new flop
set chains_out [open $result_dir/scan_chains.txt w]
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> number domain count] && $number == $best_chain} {
    set line "chain $number $domain [expr {$count + 1}]"
  }
  puts $chains_out $line
  if {[string trim $line] eq [$scan_before getName]} { puts $chains_out "  [$flop getName]" }
}
close $chains_out

# Revision field from 0x11 to 0x12
# A bit that changes moves its net to the other cell of its pair, which
# hands its open net to the cell the bit leaves.
set revision 0x12
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst u_regs.u_revision.u_bit${bit}_hi]
  set low [$block findInst u_regs.u_revision.u_bit${bit}_lo]
  set high_net [[$high findITerm H] getNet]
  set low_net [[$low findITerm L] getNet]
  if {$high_net eq "NULL" || $low_net eq "NULL"} { error "eco: revision bit $bit has an unconnected tie cell" }
  set now_high [expr {[llength [$high_net getITerms]] > 1}]
  if {$now_high == (($revision >> $bit) & 1)} continue
  set high_net [$high_net getName]
  move_pin $high H [$low_net getName]
  move_pin $low L $high_net
}
close $edits

# Incremental route
# Every net that gained or lost a pin loses its wires and is routed again.
set touched [lsort -unique $touched]
set rerouted {}
foreach net $touched {
  if {[set wire [$net getWire]] ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted [$net getName]
}
set net_list [open $report_dir/eco_nets.txt w]
puts $net_list [join $rerouted \n]
close $net_list
puts "ECO: [llength $rerouted] nets to route: [join $rerouted {, }]"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
utl::teeStringBegin
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set counts [regexp -all -inline {Number of violations = (\d+)} [utl::teeStringEnd]]
if {![llength $counts]} { error "eco: the router gave no violation count" }
set by_pass {}
foreach {match count} $counts { lappend by_pass $count }
set violations [lindex $by_pass end]
puts "ECO: router violations by pass: [join $by_pass {, }]"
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
set paths $report_dir/eco_paths.rpt
file delete $paths
foreach net {eco_error_clear_d eco_error_clear_start_n eco_error_counter_clear} {
  foreach delay {max min} {
    report_checks -path_delay $delay -through [get_nets $net] -format full_clock_expanded -digits 1 >> $paths
  }
}
