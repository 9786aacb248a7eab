# Floorplan and scan targets, held against the placed DEF of CHECK_RESULTS

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl
set results $::env(CHECK_RESULTS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x256} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $results/6_place.def

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# A broken copy for the cases in tests/cases/check_floorplan
if {[info exists ::env(CHECK_BREAK)]} {
  puts "Damaging the design with $::env(CHECK_BREAK)"
  source $::env(CHECK_BREAK)
}

set failures 0
proc verdict {name faults detail} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts "FAIL $name: [llength $faults] faults"
    foreach fault [lrange $faults 0 9] { puts "  $fault" }
  } else {
    puts "PASS $name: $detail"
  }
}

proc um {value} { expr {$value / double($::dbu)} }
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box {object} { list [$object xMin] [$object yMin] [$object xMax] [$object yMax] }
proc plain {name} { string map {\\ {}} $name }

set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set die_width [um [expr {$die_right - $die_left}]]
set die_height [um [expr {$die_top - $die_bottom}]]

# Outline
set faults {}
set aspect [expr {$die_width / $die_height}]
if {abs($aspect / $aspect_width_over_height - 1) > 0.01} {
  lappend faults [format "die %.3f x %.3f um is not %.2f:1" $die_width $die_height $aspect_width_over_height]
}
set notch {}
set notch_layers {}
foreach obstruction [$block getObstructions] {
  set shape [box [$obstruction getBBox]]
  if {![llength $notch]} { set notch $shape }
  if {$shape eq $notch} { lappend notch_layers [[[$obstruction getBBox] getTechLayer] getName] }
}
if {![llength $notch]} {
  lappend faults "no routing obstruction marks the notch"
  set notch [list $die_right $die_top $die_right $die_top]
}
lassign $notch notch_left notch_bottom notch_right notch_top
set notch_width_found [expr {($notch_right - $notch_left) / double($die_right - $die_left)}]
set notch_height_found [expr {($notch_top - $notch_bottom) / double($die_top - $die_bottom)}]
if {$notch_right != $die_right || $notch_top != $die_top} {
  lappend faults "the notch is not the northeast corner of the die"
}
if {abs($notch_width_found - $notch_width_share) > 0.01 || abs($notch_height_found - $notch_height_share) > 0.01} {
  lappend faults [format "notch is %.3f of the width by %.3f of the height" $notch_width_found $notch_height_found]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $notch_layers} { lappend faults "no obstruction on $layer over the notch" }
}
verdict outline $faults [format "die %.3f x %.3f um, notch %.1f%% x %.1f%%, obstructed on M1 to M9" \
  $die_width $die_height [expr {100 * $notch_width_found}] [expr {100 * $notch_height_found}]]

# Core inside the L: the notch widened by the core margin
set margin [expr {round($core_margin * $dbu)}]
set keep_out [list [expr {$notch_left - $margin}] [expr {$notch_bottom - $margin}] $notch_right $notch_top]
set core_l_area [expr {[um [expr {$core_right - $core_left}]] * [um [expr {$core_top - $core_bottom}]]
                       - [um [expr {$core_right - [lindex $keep_out 0]}]] * [um [expr {$core_top - [lindex $keep_out 1]}]]}]

# Utilization over the L
# The starting figure counts the cells of the floorplan DEF without the
# taps; the placed one counts everything now in the rows.
proc area_of {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}
set faults {}
set start_area 0.0
set file [open $results/1_floorplan.def]
set in_components 0
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} { set in_components 1; continue }
  if {[regexp {^END COMPONENTS} $line]} break
  if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    if {[string match TAPCELL* $master_name]} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { lappend faults "unknown master $master_name in the floorplan"; continue }
    set start_area [expr {$start_area + [area_of $master]}]
  }
}
close $file
# Once the outline is frozen, the die keeps its width whatever the cells,
# and the starting utilization may drift from the target by two points
# with later RTL changes before the outline needs a new decision; before
# the freeze the outline is sized to the target within half a point.
set start [expr {$start_area / $core_l_area}]
set start_tolerance 0.005
if {$frozen_die_width ne ""} {
  set start_tolerance 0.02
  if {abs($die_width - $frozen_die_width) > $site_width} {
    lappend faults [format "die width %.3f um, frozen at %.3f um" $die_width $frozen_die_width]
  }
}
if {abs($start - $target_utilization) > $start_tolerance} {
  lappend faults [format "starting utilization %.1f%% against %.1f%% (within %.1f points)" \
    [expr {100 * $start}] [expr {100 * $target_utilization}] [expr {100 * $start_tolerance}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}] }
}
verdict utilization $faults [format "starting %.1f%%, placed %.1f%% of the %.0f um2 core inside the L (%.1f%% without the spares)" \
  [expr {100 * $start}] [expr {100 * $placed_area / $core_l_area}] $core_l_area \
  [expr {100 * ($placed_area - $spare_area) / $core_l_area}]]

# Keep-outs: nothing of ours in the notch, no cell in a macro's halo
set faults {}
foreach row [$block getRows] {
  if {[overlaps [box [$row getBBox]] $keep_out]} { lappend faults "row [$row getName] reaches into the notch" }
}
set blocked 0
foreach blockage [$block getBlockages] {
  set shape [box [$blockage getBBox]]
  if {[lindex $shape 0] <= [lindex $keep_out 0] && [lindex $shape 1] <= [lindex $keep_out 1] &&
      [lindex $shape 2] >= $notch_right && [lindex $shape 3] >= $notch_top} { set blocked 1 }
}
if {!$blocked} { lappend faults "no placement blockage covers the notch" }
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set halo [expr {round($macro_row_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
  set shape [box [$inst getBBox]]
  if {[overlaps $shape $keep_out]} { lappend faults "[plain [$inst getName]] lies in the notch" }
  if {[[$inst getMaster] isBlock]} continue
  foreach macro $macros {
    lassign [box [$macro getBBox]] left bottom right top
    if {[overlaps $shape [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]]} {
      lappend faults "[plain [$inst getName]] lies in the halo of [plain [$macro getName]]"
    }
  }
}
set notch_die [list $notch_left $notch_bottom $notch_right $notch_top]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [box $shape] $notch_die]} {
        lappend faults "[$net getName] has metal in the notch"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[overlaps [box $shape] $notch_die]} { lappend faults "pin [$bterm getName] lies on the notch" }
    }
  }
}
verdict keep-outs $faults "no row, cell, pin or metal in the notch; macro halos of $macro_row_halo um clear"

# Pin sides
# Input stream west middle third, output stream south middle third,
# register port and its clock and reset at the southwest corner on the
# west edge, scan above it in the lower third, core clock and reset west.
proc pin_place {bterm} {
  global die_left die_bottom die_right die_top
  set pins [$bterm getBPins]
  if {![llength $pins]} { return {} }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set layer [[$shape getTechLayer] getName]
  if {[$shape xMin] <= $die_left} { return [list west $y $layer] }
  if {[$shape xMax] >= $die_right} { return [list east $y $layer] }
  if {[$shape yMin] <= $die_bottom} { return [list south $x $layer] }
  if {[$shape yMax] >= $die_top} { return [list north $x $layer] }
  return [list inside 0 $layer]
}
set third_x [expr {($die_right - $die_left) / 3.0}]
set third_y [expr {($die_top - $die_bottom) / 3.0}]
set rules [list \
  {^s_axis_} west $third_y [expr {2 * $third_y}] \
  {^m_axis_} south $third_x [expr {2 * $third_x}] \
  {^reg_} west 0 $third_y \
  {^scan_} west 0 $third_y \
  {^(clk|rst_n)$} west 0 $die_top]
set faults {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {![llength $place]} { lappend faults "$name has no pin"; continue }
  lassign $place side along layer
  set wanted [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  if {$layer ne $wanted} { lappend faults "$name is on $layer, not $wanted" }
  set ruled 0
  foreach {pattern edge low high} $rules {
    if {![regexp $pattern $name]} continue
    set ruled 1
    if {$side ne $edge || $along < $low || $along > $high} {
      lappend faults [format "%s is on the %s edge at %.2f um, not %s %.1f to %.1f um" $name $side [um $along] $edge [um $low] [um $high]]
    }
    break
  }
  if {!$ruled} { lappend faults "$name has no side in the plan" }
  incr counted
}
verdict "pin sides" $faults "$counted pins on their edges and layers"

# Macro orientation
# Upright only, so the M4 pins stay on their own edge; every signal pin on
# an M4 track; the pin edge faces a channel of at least pin_channel_least
# before the notch or another macro, and twice that before the core edge,
# where no logic can lie beyond it; line SRAMs along the north edge of the
# north arm, but for lane 2's of three on the east edge of the east arm,
# output buffers on the south edge.
set faults {}
set track_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set least [expr {round(($pin_channel_least - 0.5) * $dbu)}]
foreach macro $macros {
  set name [plain [$macro getName]]
  set orient [$macro getOrient]
  lassign [box [$macro getBBox]] left bottom right top
  if {$orient ni {R0 MY}} { lappend faults "$name is $orient" ; continue }
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set shape [$iterm getBBox]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {($y - $track_origin) % $track_step != 0} {
      lappend faults "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
  if {$orient eq "R0"} {
    set channel [list [expr {$left - $least}] $bottom $left $top]
    set open [expr {$left - 2 * $least >= $core_left}]
  } else {
    set channel [list $right $bottom [expr {$right + $least}] $top]
    set open [expr {$right + 2 * $least <= $core_right}]
  }
  if {!$open} { lappend faults "$name faces the core edge" }
  if {[overlaps $channel $keep_out]} { lappend faults "$name faces the notch" }
  foreach other $macros {
    if {$other ne $macro && [overlaps $channel [box [$other getBBox]]]} {
      lappend faults "$name faces [plain [$other getName]]"
    }
  }
  set line_rams [llength [lsearch -all -regexp [lmap other $macros { plain [$other getName] }] {u_line_ram}]]
  if {$line_rams == 3 && [regexp {^gen_lane\[2\]\..*u_line_ram} $name]} {
    if {$right < $core_right - round(2 * $macro_row_halo * $dbu) || $top > [lindex $keep_out 1]} {
      lappend faults "$name is not on the east edge of the east arm"
    }
  } elseif {[regexp {u_line_ram} $name] && ($top < $core_top - $dbu || $right > [lindex $keep_out 0])} {
    lappend faults "$name is not on the north edge of the north arm"
  }
  if {[regexp {u_out_ram} $name] && $bottom > $core_bottom + round(2 * $macro_row_halo * $dbu)} {
    lappend faults "$name is not on the south edge"
  }
}
verdict "macro orientation" $faults "[llength $macros] macros upright, on M4 tracks, pins facing open channels"

# Spares
# Each island holds the whole mix, fixed, clear of the macro halos, the
# notch and the pins, with every input on its own tie-low cell but the
# flops' clocks, which take a gated clock, and every output open. Every
# standard cell lies within spare_reach (Manhattan) of an island's centre.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
set faults {}
set mix {}
foreach {kind cell count} $spare_mix { dict set mix $kind [list $cell $count] }
set islands {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> island kind]} continue
  dict lappend islands $island [list $kind $inst]
}
set pin_boxes {}
set pin_keep_out [expr {round($spare_pin_keepout * $dbu)}]
foreach bterm [$block getBTerms] {
  if {!$spare_keepout_supply_pins && [$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lassign [box $shape] left bottom right top
      lappend pin_boxes [list [expr {$left - $pin_keep_out}] [expr {$bottom - $pin_keep_out}] \
                           [expr {$right + $pin_keep_out}] [expr {$top + $pin_keep_out}]]
    }
  }
}
set centres {}
dict for {island members} $islands {
  set found {}
  set low ""
  set left inf; set bottom inf; set right -inf; set top -inf
  foreach member $members {
    lassign $member kind inst
    dict incr found $kind
    if {$kind eq "tielo"} { set low [[$inst findITerm L] getNet] }
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set left [expr {min($left, $x0)}]; set bottom [expr {min($bottom, $y0)}]
    set right [expr {max($right, $x1)}]; set top [expr {max($top, $y1)}]
  }
  lappend centres [list $island [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
  dict for {kind entry} $mix {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have != [lindex $entry 1]} { lappend faults "island $island holds $have $kind, the mix [lindex $entry 1]" }
  }
  foreach member $members {
    lassign $member kind inst
    set name [$inst getName]
    if {![dict exists $mix $kind] || [[$inst getMaster] getName] ne [lindex [dict get $mix $kind] 0]} {
      lappend faults "$name is a [[$inst getMaster] getName], not in the mix"
    }
    if {![$inst isFixed]} { lappend faults "$name is not fixed" }
    set shape [box [$inst getBBox]]
    if {[overlaps $shape $keep_out]} { lappend faults "$name lies in the notch" }
    foreach pin_box $pin_boxes {
      if {[overlaps $shape $pin_box]} { lappend faults "$name lies within $spare_pin_keepout um of a pin"; break }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        if {$kind ne "tielo" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          lappend faults "$name/[[$iterm getMTerm] getName] drives a net"
        }
        continue
      }
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "flop" && $pin eq "CLK"} {
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
        while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
          lappend faults "$name/CLK is not on a gated clock"
        }
      } elseif {$low eq "" || $low eq "NULL" || [$iterm getNet] ne $low} {
        lappend faults "$name/$pin is not on its island's tie-low cell"
      }
    }
  }
}
if {![dict size $islands]} { lappend faults "no spare island" }
set worst 0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [string match TAPCELL* [$master getName]]} continue
  lassign [box [$inst getBBox]] left bottom right top
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  set nearest inf
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
    if {$distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [plain [$inst getName]]
  }
}
if {$worst > $spare_reach * $dbu} {
  lappend faults [format "%s lies %.1f um from the nearest island, over %.0f um" $worst_cell [um $worst] $spare_reach]
}
set spare_cells 0
dict for {island members} $islands { incr spare_cells [llength $members] }
verdict spares $faults [format "%d islands of %d cells, the whole mix in each; farthest cell %.1f um from an island (%s), reach %.0f um" \
  [dict size $islands] [expr {[dict size $islands] ? $spare_cells / [dict size $islands] : 0}] [um $worst] $worst_cell $spare_reach]

# Revision cells
# Each bit of the ID register's revision field has a tie-high and a
# tie-low cell side by side, with exactly one of them driving the bit.
set faults {}
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst u_regs.u_revision.u_bit${bit}_hi]
  set low [$block findInst u_regs.u_revision.u_bit${bit}_lo]
  if {$high eq "NULL" || $low eq "NULL"} {
    lappend faults "bit $bit lacks its tie-high or tie-low cell"
    continue
  }
  lassign [box [$high getBBox]] high_left high_bottom high_right
  lassign [box [$low getBBox]] low_left low_bottom low_right
  if {$high_bottom != $low_bottom || ($high_right != $low_left && $low_right != $high_left)} {
    lappend faults "bit $bit: its tie cells do not abut"
  }
  set used 0
  foreach {inst pin} [list $high H $low L] {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { incr used }
  }
  if {$used != 1} { lappend faults "bit $bit is driven by $used of its two tie cells" }
}
verdict "revision cells" $faults "8 tie-cell pairs side by side, one cell of each pair on its bit"

# Scan chains
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell $iterm] }
  }
  return {}
}
proc is_flop {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }
# Source through buffers, inverters and (for clocks) clock gates
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver $net] kind item
    if {$kind ne "cell"} { return [list $kind $item] }
    set inst [$item getInst]
    if {[is_flop $inst]} { return [list flop $inst] }
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return [list logic $inst] }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}
proc domain {flop} {
  global domain_of
  if {![info exists domain_of($flop)]} {
    lassign [source_of [[$flop findITerm CLK] getNet]] kind item
    set domain_of($flop) [expr {$kind eq "port" ? $item : "?"}]
  }
  return $domain_of($flop)
}

set faults {}
set chains {}
if {[catch {open $results/scan_chains.txt} file]} {
  lappend faults "no chain file in $results"
} else {
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index chain_domain length]} {
      dict set chains $index [dict create domain $chain_domain flops {}]
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
      dict with chains $index { lappend flops $name }
    }
  }
  close $file
}
set expected_domains {0 reg_clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk}
if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7}} {
  lappend faults "chains [dict keys $chains], not 0 to 7"
}
set in_chain {}
dict for {index chain} $chains {
  # Each SI is fed, through buffers and inverters alone, by the flop before
  # it or by the chain's scan input.
  set previous [list port "scan_in\[$index\]"]
  set members [dict get $chain flops]
  for {set position 0} {$position < [llength $members]} {incr position} {
    set name [lindex $members $position]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend faults "chain $index: no flop $name"; set previous {}; continue }
    if {[dict exists $in_chain $inst]} { lappend faults "$name is in two chains" }
    dict set in_chain $inst $index
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL" || [source_of [$si getNet]] ne $previous} {
      lappend faults "chain $index breaks before $name"
    }
    if {[domain $inst] ne [dict get $expected_domains $index]} {
      lappend faults "chain $index holds $name of [domain $inst]"
    }
    lassign [source_of [[$inst findITerm SE] getNet]] kind item
    if {$kind ne "port" || $item ne "scan_en"} { lappend faults "$name/SE is not on scan_en" }
    # A first stage takes its D straight from another domain or a reset pin
    lassign [source_of [[$inst findITerm D] getNet]] kind item
    set first_stage [expr {($kind eq "port" && $item in {rst_n reg_rst_n}) ||
                           ($kind eq "flop" && [domain $item] ne [domain $inst])}]
    if {$first_stage} {
      set next [$block findInst [lindex $members [expr {$position + 1}]]]
      if {$position == [llength $members] - 1} {
        lappend faults "chain $index ends on the synchronizer first stage $name"
      } elseif {$next eq "NULL" || [source_of [[$next findITerm D] getNet]] ne [list flop $inst]} {
        lappend faults "synchronizer first stage $name is not followed by its second stage"
      }
    }
    set previous [list flop $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL" || [source_of [$scan_out getNet]] ne $previous} {
    lappend faults "chain $index does not end on scan_out\[$index\]"
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [string match spare_* [$inst getName]]} continue
  incr flops
  if {![string match SDF* [[$inst getMaster] getName]]} { lappend faults "[plain [$inst getName]] is no scan flop" }
  if {![dict exists $in_chain $inst]} { lappend faults "[plain [$inst getName]] is in no chain" }
}
set lengths [lmap index [lsort -integer [dict keys $chains]] { llength [dict get $chains $index flops] }]
verdict "scan chains" $faults "$flops scan flops in [dict size $chains] chains ($lengths), by domain"

# Routing layers: the flow's settings and the design against the limits
set faults {}
set limits [read [open $root/signoff/willamette_etx.limits.toml]]
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
if {$max_routing_layer ne $top_layer} { lappend faults "flow routes signals up to $max_routing_layer, the limit is $top_layer" }
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        set supply_top [expr {max($supply_top, [[$shape getTechLayer] getRoutingLevel])}]
      }
    }
    continue
  }
}
# Signal wiring, once there is any, from the NETS section of the DEF
set file [open $results/6_place.def]
set in_nets 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1; continue }
  if {[regexp {^END NETS} $line]} break
  if {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\w+)} $line] {
      set level [[$tech findLayer $layer] getRoutingLevel]
      if {$level > $top_level} { lappend faults "signal wiring on $layer" }
    }
  }
}
close $file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend faults "pin [$bterm getName] is above $top_layer" }
    }
  }
}
if {$supply_top != $supply_level} {
  lappend faults "the supply grid tops out at level $supply_top, not $top_supply_layer"
}
verdict "routing layers" $faults "signals $min_routing_layer to $max_routing_layer, supply grid up to $top_supply_layer"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks pass"
