# Clock tree, then setup and hold repair against the built tree

source [file join [file dirname [info script]] load_corners.tcl]
set result_dir $::env(FLOW_RESULTS)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
load_stage $result_dir/6_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7 and M5 has 19: estimate them as M5.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the eight macros on a tree of their own and
# clock them well before the registers that feed them. Their clock pins
# come off here and go back onto their own branch once the tree stands.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$pin getMTerm] getName]]} continue
    dict lappend srams $inst [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# Clock gates
# Every gate is an ICGx1 behind an etx_clock_gate wrapper. The lane gate
# drives the four unit gates of its lane, and the FIFO, rewriter and
# register block gates hang off the root net with the lane gates. The
# placer keeps each gate beside its enable flop, which is on the ungated
# root net, so each gated branch starts where its enable is made. The
# report lists each gate with the sinks of its branch before the tree.
set file [open $report_dir/cts_gates.rpt w]
puts $file [format "%-50s %16s %6s %6s" gate "location (um)" sinks gates]
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set sinks 0
  set gates 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ICGx* [[[$iterm getInst] getMaster] getName]]} { incr gates } else { incr sinks }
  }
  lassign [$inst getLocation] x y
  puts $file [format "%-50s %16s %6d %6d" [$inst getName] \
    [format "%.1f, %.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $sinks $gates]
}
close $file

# Tree
# LVT buffers only, the flops' own threshold, and no inverters, so every
# net of a branch has the polarity of its root. The skew bound of 30 ps is
# under half the spread that sign-off allows the port registers round the
# mean arrival (5% of the period).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_skew 30
set clock_slew 60
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[clock_tree_options $clock_skew $clock_slew]

# Leaf nets of a branch: those that reach registers
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

# SRAM clock buffers
# Each macro gets a leaf buffer of its own, just outside its clock pin
# edge, fed by the net that feeds the leaf buffer of its branch nearest to
# the pin. It is so clocked with the registers of its branch. Hung on a
# leaf net directly, its 25 fF pins slowed that leaf and clocked the macro
# about 80 ps late, which the context loop pays for in full.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
dict for {inst pins} $srams {
  lassign [lindex $pins 0] pin branch
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance inf
  foreach leaf [leaf_nets $branch] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest $driver
        set nearest_distance $distance
      }
    }
  }
  set feed [$nearest getNet]
  if {[string match BUF* [[[$nearest getInst] getMaster] getName]]} {
    set feed [[[$nearest getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach entry $pins { [lindex $entry 0] connect $net }
  set box [$inst getBBox]
  set outside [expr {round(4.0 * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $outside - [$sram_buffer getWidth]}]
  } else {
    set x [expr {[$box xMax] + $outside}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "  %-52s clkbuf_sram_%d fed by %s" [$inst getName] $index [$feed getName]]
  incr index
}
global_connect
detailed_placement

estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt
file delete $report_dir/cts_latency.rpt
foreach corner $corners {
  report_clock_latency -scenes $corner >> $report_dir/cts_latency.rpt
}

# Port budgets now count from the built tree.
set ::clock_tree_built 1
read_constraints

# Repair
set hold_margin 10
repair_setup_and_hold $hold_margin

detailed_placement
check_placement -verbose

# Spare flops
# The tree builder stops on a flop that is kept from change, so the spare
# flops are kept only now that their branches are built.
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
check_spare_list $result_dir/spares.txt

save_stage 7_cts

# Reports
estimate_parasitics -placement
report_clock_skew >> $report_dir/cts_skew.rpt
report_stage cts
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/cts_hold.rpt
report_checks -path_delay max -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"] \
  -group_path_count 13 -digits 1 >> $report_dir/cts_gates.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
