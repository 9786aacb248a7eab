# Spare cell islands, after global placement and before the clock tree

source [file join [file dirname [info script]] load.tcl]
set result_dir $::env(FLOW_RESULTS)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
load_stage $result_dir/5_scan_stitch.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {value} { expr {round($value * $::dbu)} }
proc um {value} { expr {$value / double($::dbu)} }
proc box {object} { list [$object xMin] [$object yMin] [$object xMax] [$object yMax] }
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc grow {shape by} {
  lassign $shape left bottom right top
  list [expr {$left - $by}] [expr {$bottom - $by}] [expr {$right + $by}] [expr {$top + $by}]
}

# Rows, and the fixed cells in them
# Islands are packed around the tap cells, which stay where they are.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows $y [list $x [[$row getBBox] xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  lassign [box [$inst getBBox]] left bottom right top
  dict lappend fixed $bottom [list $left $right]
}

# Keep-outs
# Macros with their row halo, the placement blockages (the notch), and a
# square of spare_pin_keepout round every pin
set keep_outs {}
set macro_boxes {}
set macro_halos {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macro_boxes [box [$inst getBBox]]
  lappend macro_halos [grow [box [$inst getBBox]] [dbu $macro_row_halo]]
  lappend keep_outs [lindex $macro_halos end]
}
foreach blockage [$block getBlockages] {
  lappend keep_outs [box [$blockage getBBox]]
}
set pins 0
foreach bterm [$block getBTerms] {
  if {!$spare_keepout_supply_pins && [$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend keep_outs [grow [box $shape] [dbu $spare_pin_keepout]]
      incr pins
    }
  }
}
puts "Keep-outs: [llength $macro_boxes] macros, [llength [$block getBlockages]] blockages, $pins pin shapes"

# Island layout
# Cells go widest first into the row of the island that is shortest so far.
set masters {}
foreach {kind cell count} $spare_mix {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} { error "spares: no cell $cell" }
  for {set n 0} {$n < $count} {incr n} { lappend masters [list $kind $n $master [$master getWidth]] }
}
set masters [lsort -integer -decreasing -index 3 $masters]
set fill [lrepeat $spare_island_rows 0]
set layout {}
foreach entry $masters {
  set shortest 0
  for {set r 1} {$r < $spare_island_rows} {incr r} {
    if {[lindex $fill $r] < [lindex $fill $shortest]} { set shortest $r }
  }
  lappend layout [list {*}$entry $shortest]
  lset fill $shortest [expr {[lindex $fill $shortest] + [lindex $entry 3]}]
}
set island_width [tcl::mathfunc::max {*}$fill]
puts [format "Island: %d cells in %d rows, %.2f um wide" [llength $layout] $spare_island_rows [um $island_width]]

# Fits an island round the point (x, y), returning each cell's place and
# orientation, or nothing where it would leave the rows or touch a keep-out
proc fit_island {x y} {
  global rows row_ys row_height site_width fixed keep_outs layout island_width spare_island_rows
  set first [expr {round(($y - $spare_island_rows * $row_height / 2.0 - [lindex $row_ys 0]) / double($row_height))}]
  if {$first < 0 || $first + $spare_island_rows > [llength $row_ys]} { return {} }
  set cursors {}
  set orients {}
  set starts {}
  for {set r 0} {$r < $spare_island_rows} {incr r} {
    set row_y [lindex $row_ys [expr {$first + $r}]]
    set found {}
    foreach span [dict get $rows $row_y] {
      lassign $span row_left row_right orient
      set left [expr {$row_left + round(($x - $island_width / 2.0 - $row_left) / double($site_width)) * $site_width}]
      if {$left >= $row_left && $left + $island_width <= $row_right} { set found [list $left $orient $row_right] }
    }
    if {$found eq ""} { return {} }
    lappend cursors [lindex $found 0]
    lappend orients [lindex $found 1]
    lappend starts [lindex $found 0]
  }
  set places {}
  set right 0
  foreach entry $layout {
    lassign $entry kind n master width r clear
    if {$clear eq ""} { set clear $width }
    set row_y [lindex $row_ys [expr {$first + $r}]]
    set left [lindex $cursors $r]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [expr {[dict exists $fixed $row_y] ? [dict get $fixed $row_y] : {}}] {
        if {$left < [lindex $span 1] && [lindex $span 0] < $left + $clear} {
          set left [expr {[lindex $span 1]}]
          set moved 1
        }
      }
    }
    lappend places [list $kind $n $master $left $row_y [lindex $orients $r]]
    lset cursors $r [expr {$left + $width}]
    set right [expr {max($right, $left + $width)}]
  }
  set shape [list [tcl::mathfunc::min {*}$starts] [lindex $row_ys $first] $right \
               [expr {[lindex $row_ys [expr {$first + $spare_island_rows - 1}]] + $row_height}]]
  for {set r 0} {$r < $spare_island_rows} {incr r} {
    set inside 0
    foreach span [dict get $rows [lindex $row_ys [expr {$first + $r}]]] {
      if {[lindex $shape 0] >= [lindex $span 0] && [lindex $shape 2] <= [lindex $span 1]} { set inside 1 }
    }
    if {!$inside} { return {} }
  }
  foreach keep_out $keep_outs {
    if {[overlaps $shape $keep_out]} { return {} }
  }
  return [list $shape $places]
}

# Fits an island as near (x, y) as it can go, within spare_shift_most
set offsets {}
set step [dbu 1.0]
set most [expr {round($spare_reach)}]
for {set i -$most} {$i <= $most} {incr i} {
  for {set j -$most} {$j <= $most} {incr j} {
    if {abs($i) + abs($j) <= $most} { lappend offsets [list [expr {abs($i) + abs($j)}] [expr {$i * $step}] [expr {$j * $step}]] }
  }
}
set offsets [lsort -integer -index 0 $offsets]
proc fit_near {x y most} {
  global offsets islands
  foreach offset $offsets {
    lassign $offset distance dx dy
    if {$distance > $most} break
    set fit [fit_island [expr {$x + $dx}] [expr {$y + $dy}]]
    if {$fit eq ""} continue
    set clash 0
    foreach island $islands {
      if {[overlaps [grow [lindex $fit 0] [dbu 1.0]] [lindex $island 0]]} { set clash 1 }
    }
    if {!$clash} { return $fit }
  }
  return {}
}

# Reach
# Points along every fourth row, a micron apart, outside the macros and
# their halos, stand for the cells.
set samples {}
set sample_step [dbu 1.0]
foreach row_y $row_ys {
  if {(($row_y - [lindex $row_ys 0]) / $row_height) % 4} continue
  foreach span [dict get $rows $row_y] {
    lassign $span row_left row_right
    for {set x [expr {$row_left + $sample_step / 2}]} {$x < $row_right} {incr x $sample_step} {
      set point [list $x $row_y [expr {$x + 1}] [expr {$row_y + $row_height}]]
      set covered 0
      foreach shape $macro_halos {
        if {[overlaps $point $shape]} { set covered 1; break }
      }
      if {!$covered} { lappend samples [list $x [expr {$row_y + $row_height / 2}]] }
    }
  }
}
proc island_centre {island} {
  lassign [lindex $island 0] left bottom right top
  list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
}
proc farthest {} {
  global samples islands
  set centres [lmap island $islands { island_centre $island }]
  set worst -1
  set where {}
  foreach sample $samples {
    lassign $sample x y
    set nearest 1e18
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where $sample
    }
  }
  list $worst {*}$where
}

# Islands
# Lattice points that no island fits near are dropped. Then each point
# farther than spare_reach (less a micron) from every island gets an island
# of its own, the farthest first, until none is left. The lattice is tried
# at nine offsets, and the one that needs the fewest islands is kept.
lassign [box [$block getCoreArea]] core_left core_bottom core_right core_top
set pitch [dbu $spare_lattice]
set limit [dbu [expr {$spare_reach - 1.0}]]
proc cover {offset_x offset_y} {
  global islands core_left core_bottom core_right core_top pitch limit spare_shift_most spare_reach
  set islands {}
  for {set line -1} {$core_bottom + $offset_y + $line * $pitch <= $core_top + $pitch} {incr line} {
    set y [expr {$core_bottom + $offset_y + $line * $pitch}]
    for {set x [expr {$core_left + $offset_x + ($line % 2) * $pitch - 2 * $pitch}]} {$x <= $core_right + $pitch} \
        {incr x [expr {2 * $pitch}]} {
      set fit [fit_near $x $y [expr {round($spare_shift_most)}]]
      if {$fit ne ""} { lappend islands $fit }
    }
  }
  set lattice [llength $islands]
  while 1 {
    lassign [farthest] worst x y
    if {$worst <= $limit} break
    set fit [fit_near $x $y [expr {round($spare_reach - 2)}]]
    if {$fit eq ""} {
      error [format "spares: no island fits within %.0f um of (%.1f, %.1f)" [expr {$spare_reach - 2}] [um $x] [um $y]]
    }
    lappend islands $fit
  }
  return $lattice
}
set best {}
foreach offset_x [list 0 [expr {2 * $pitch / 3}] [expr {4 * $pitch / 3}]] {
  foreach offset_y [list 0 [expr {$pitch / 3}] [expr {2 * $pitch / 3}]] {
    set lattice_islands [cover $offset_x $offset_y]
    puts [format "  lattice offset (%.1f, %.1f) um: %d islands, %d of them on the lattice" \
      [um $offset_x] [um $offset_y] [llength $islands] $lattice_islands]
    if {$best eq "" || [llength $islands] < [llength [lindex $best 0]]} {
      set best [list $islands $lattice_islands]
    }
  }
}
lassign $best islands lattice_islands
puts "Islands: $lattice_islands on the lattice, [expr {[llength $islands] - $lattice_islands}] added for reach"

# Gated clocks
# Spare flops take the gated clock of the unit nearest them, so they draw
# no clock power while it is idle, and the tree builder balances them with
# that unit's registers.
set gated_sinks {}
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match ICGx* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend gated_sinks [list $x $y $net]
  }
}
proc nearest_gated_clock {x y} {
  global gated_sinks
  set best {}
  set nearest 1e18
  foreach sink $gated_sinks {
    set distance [expr {abs($x - [lindex $sink 0]) + abs($y - [lindex $sink 1])}]
    if {$distance < $nearest} {
      set nearest $distance
      set best [lindex $sink 2]
    }
  }
  return $best
}

# Cells
# Every input is tied low by the island's own tie cell, outputs stay open,
# and the tie-high cell is there for a fix that needs a one. Islands are
# fixed, so neither placement nor the tree moves them, and every cell but
# the flops is kept from repair; the flops are kept once the tree is built.
set report [open $report_dir/spares.rpt w]
puts $report [format "%-10s %16s %14s  %s" island "centre (um)" "area (um2)" "flop clock"]
set total_area 0.0
set counts {}
set index 0
foreach island [lsort -command {apply {{a b} {
    set ya [lindex $a 0 1]; set yb [lindex $b 0 1]
    if {$ya != $yb} { return [expr {$ya < $yb ? -1 : 1}] }
    expr {[lindex $a 0 0] < [lindex $b 0 0] ? -1 : 1}
  }}} $islands] {
  lassign [island_centre $island] centre_x centre_y
  set prefix [format "spare_%02d" $index]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set clock [nearest_gated_clock $centre_x $centre_y]
  set area 0.0
  foreach place [lindex $island 1] {
    lassign $place kind n master x y orient
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr counts $kind
    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $tie_net
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock
      } else {
        $iterm connect $tie_net
      }
    }
    if {$kind ne "flop"} { $inst setDoNotTouch 1 }
  }
  $tie_net setDoNotTouch 1
  set total_area [expr {$total_area + $area}]
  puts $report [format "%-10s %16s %14.2f  %s" $prefix [format "%.1f, %.1f" [um $centre_x] [um $centre_y]] $area [$clock getName]]
  incr index
}
# Revision field
# The eight tie-cell pairs of the ID register's revision field stand side
# by side, high then low, in two rows at the register block's centroid, so
# that a metal change moves a bit from one cell to the other. They are
# fixed and kept from repair like the spares.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {![string match {u_regs.*} [$inst getName]] || [string match {u_regs.u_revision.*} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
if {!$count} { error "spares: no cell of the register block u_regs" }
set pairs {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach side {hi lo} {
    set inst [$block findInst u_regs.u_revision.u_bit${bit}_$side]
    if {$inst eq "NULL"} { error "spares: no revision cell u_regs.u_revision.u_bit${bit}_$side" }
    lappend pairs $inst
  }
}
# A tie-high cell keeps room for its pair behind it, so that a tap never
# comes between the two.
set layout {}
foreach inst $pairs {
  set index [lsearch $pairs $inst]
  set width [[$inst getMaster] getWidth]
  set clear [expr {$index % 2 ? $width : $width + [[[lindex $pairs [expr {$index + 1}]] getMaster] getWidth]}]
  lappend layout [list [$inst getName] 0 [$inst getMaster] $width [expr {$index / 8}] $clear]
}
set saved_rows $spare_island_rows
set spare_island_rows 2
set island_width [expr {8 * [[[lindex $pairs 0] getMaster] getWidth]}]
set fit [fit_near [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {round($spare_reach)}]]
if {$fit eq ""} { error "spares: no room for the revision cells near the register block" }
foreach place [lindex $fit 1] {
  lassign $place name n master x y orient
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
lassign [island_centre $fit] x y
puts $report [format "\nrevision cells: 8 pairs at (%.1f, %.1f) um, %.1f um from the register block's centroid" \
  [um $x] [um $y] [um [expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]]]
set spare_island_rows $saved_rows

global_connect

# Share of the design's standard-cell area
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set design_area [expr {$design_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts $report ""
puts $report "kind     count"
dict for {kind count} $counts { puts $report [format "%-8s %5d" $kind $count] }
puts $report [format "\n%d islands (%d on the lattice), %d cells, %.1f um2, %.2f%% of the design's %.1f um2 of standard cells" \
  [llength $islands] $lattice_islands [tcl::mathfunc::round [::tcl::mathop::+ {*}[dict values $counts]]] $total_area \
  [expr {100 * $total_area / $design_area}] $design_area]
lassign [farthest] worst
puts $report [format "farthest row point from an island centre: %.1f um (reach %.0f um)" [um $worst] $spare_reach]
close $report
puts [exec cat $report_dir/spares.rpt]

write_spare_list $result_dir/spares.txt
save_stage 5_spares
