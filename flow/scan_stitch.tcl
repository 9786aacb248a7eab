# Scan stitch by clock domain and place

source [file join [file dirname [info script]] load.tcl]
set result_dir $::env(FLOW_RESULTS)
load_stage $result_dir/4_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_flop {inst} { regexp {^SDF[HL]x} [[$inst getMaster] getName] }
proc is_clock_gate {inst} { regexp {^ICG} [[$inst getMaster] getName] }

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend found $iterm }
  }
  return $found
}

# Clock root port of a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL"} break
    if {[string match *dbBTerm* $source]} { return [$source getName] }
    set inst [$source getInst]
    if {[is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs [signal_inputs $inst]
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

# Domains of the flops and macros
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_flop $inst]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk reg_clk}} { error "[$inst getName]: clock from '$root'" }
    set domain($inst) $root
    lappend flops $inst
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [regexp {clk$} [[$iterm getMTerm] getName]]} {
        set domain($inst) [clock_root $iterm]
        break
      }
    }
  }
}

# Sources that reach each net through logic
# Flops and macros launch in their own domain; the register port inputs
# are timed on reg_clk, the other data inputs on clk, and the two reset
# inputs are asynchronous.
array set label {}
set queue {}
proc seed {net tag} {
  global label queue
  if {$net eq "NULL"} return
  if {![info exists label($net)] || $tag ni $label($net)} {
    lappend label($net) $tag
    lappend queue [list $net $tag]
  }
}
foreach inst [array names domain] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { seed [$iterm getNet] $domain($inst) }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set name [$bterm getName]
  if {$name in {clk reg_clk} || [string match scan_* $name]} continue
  if {$name in {rst_n reg_rst_n}} {
    seed [$bterm getNet] asynchronous
  } elseif {[string match reg_* $name]} {
    seed [$bterm getNet] reg_clk
  } else {
    seed [$bterm getNet] clk
  }
}
while {[llength $queue]} {
  set next {}
  foreach item $queue {
    lassign $item net tag
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst] || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set out [$output getNet]
          if {![info exists label($out)] || $tag ni $label($out)} {
            lappend label($out) $tag
            lappend next [list $out $tag]
          }
        }
      }
    }
  }
  set queue $next
}

# The flop that a net feeds through buffers and inverters alone, if it
# feeds exactly one flop and nothing else
proc only_flop {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} { return "" }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {![is_flop $inst] && ![[$inst getMaster] isBlock] && [llength [signal_inputs $inst]] == 1} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        return ""
      }
    }
  }
  if {[llength $found] == 1} { return [lindex $found 0] }
  return ""
}

# Synchronizer first stages and their second stages
# A first stage must drive its second stage alone, so in a chain it is
# always followed by that stage and never reaches a scan output.
set first_stages 0
foreach inst $flops {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || ![info exists label($net)]} continue
  set foreign 0
  foreach tag $label($net) {
    if {$tag ne $domain($inst)} { set foreign 1 }
  }
  if {!$foreign} continue
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} continue
  set second [only_flop $output]
  if {$second ne "" && $domain($second) eq $domain($inst)} {
    set follower($inst) $second
    set followed($second) $inst
    incr first_stages
  }
}

# Order by place: bands 10 um tall, walked west to east and back
proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {int($y / 10.0)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# Units: a first stage with its second stage, or a lone flop; rising-edge
# flops come before falling-edge ones
proc units {insts} {
  global follower followed
  set rising {}
  set falling {}
  foreach inst [serpentine $insts] {
    if {[info exists followed($inst)]} continue
    set unit [list $inst]
    if {[info exists follower($inst)]} { lappend unit $follower($inst) }
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $unit
    } else {
      lappend rising $unit
    }
  }
  concat $rising $falling
}

# Chain 0 takes the reg_clk flops, chains 1 to 7 share the clk flops
set register_units [units [lmap inst $flops { expr {$domain($inst) eq "reg_clk" ? $inst : [continue]} }]]
set core_units [units [lmap inst $flops { expr {$domain($inst) eq "clk" ? $inst : [continue]} }]]

set chains [list [concat {*}$register_units]]
set core_chains 7
set core_flops [llength [concat {*}$core_units]]
set chain {}
set taken 0
foreach unit $core_units {
  lappend chain {*}$unit
  incr taken [llength $unit]
  if {$taken >= double($core_flops) * [llength $chains] / $core_chains && [llength $chains] < $core_chains} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

# Stitch
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

set report [open $result_dir/scan_chains.txt w]
puts $report "# chain domain flops, then one flop a line in shift order"
for {set index 0} {$index < [llength $chains]} {incr index} {
  set members [lindex $chains $index]
  if {![llength $members]} { error "scan chain $index is empty" }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    if {![llength [$tied getBTerms]]} {
      set loads [lmap iterm [$tied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {![llength $loads]} {
        foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tied
      }
    }
  }
  $scan_out connect $net

  set chain_domain $domain([lindex $members 0])
  puts $report "chain $index $chain_domain [llength $members]"
  foreach inst $members { puts $report "  [$inst getName]" }
  puts "Scan chain $index: $chain_domain, [llength $members] flops"
}
close $report
puts "Synchronizer first stages kept ahead of their second stages: $first_stages"
foreach inst [lsort [lmap inst [array names follower] { $inst getName }]] { puts "  $inst" }

save_stage 5_scan_stitch
