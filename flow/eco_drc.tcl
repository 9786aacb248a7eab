# The router's design-rule check on a box round every net that the metal
# revision touched: the bounds of its wires and pins, 2 um wider each way.
# The whole die at once ran out of memory. The check also marks stock
# shapes of the cells, so the same boxes are checked on the start layout
# in a second session (DRC_START), and only a marker that the start does
# not have counts. It reads DEF, since the check runs in the second build
# of the layout tool (tools/README.rst).

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set layout $::env(ECO_RESULTS)
set report_dir $layout/reports
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x256} {
  read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(DRC_START)]} {
  set side start
  read_def $::env(DRC_START)
} else {
  set side eco
  read_def $layout/10_final.def
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir [expr {[info exists ::env(DRC_OUT)] ? $::env(DRC_OUT) : "$report_dir/eco_drc"}]
set box_dir $out_dir/$side
file delete -force $box_dir
file mkdir $box_dir

# A damaged copy for the test of this check
if {[info exists ::env(DRC_BREAK)] && $side eq "eco"} {
  source $::env(DRC_BREAK)
}

# Boxes
# The revision's side finds them, the start's side reads them back.
set box_file $out_dir/boxes.txt
if {$side eq "eco"} {
  set margin [expr {2 * $dbu}]
  set handle [open $report_dir/eco_nets.txt]
  set names [split [string trim [read $handle]] \n]
  close $handle
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_drc: no net $name" }
    set xs {}
    set ys {}

    # wire points; the decoder's codes 4 and 5 are points, 12 the end
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set code [$decoder next]] != 12} {
        if {$code == 4 || $code == 5} {
          lassign [$decoder getPoint] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} { error "eco_drc: net $name has neither wires nor pins" }
    lappend boxes [list $name [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  }
  set handle [open $box_file w]
  puts $handle [join $boxes \n]
  close $handle
} else {
  set handle [open $box_file]
  set boxes [split [string trim [read $handle]] \n]
  close $handle
}

# Markers of one report as type, layer and place
proc markers {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach {match type place} [regexp -all -inline {violation type: ([^\n]+)\n[^\n]*\n\s*bbox = ([^\n]+)} $text] {
    lappend found "$type | $place"
  }
  if {[regexp -all -line {^violation type:} $text] != [llength $found]} { error "eco_drc: cannot read $file" }
  return $found
}

# Check
foreach entry $boxes {
  lassign $entry name x1 y1 x2 y2
  set out $box_dir/[regsub -all {[^A-Za-z0-9_]} $name _].rpt
  drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $out
  if {![file exists $out]} { error "eco_drc: the check wrote no report for $name" }
}

# Verdict, on the start's side
if {$side eq "start"} {
  set summary [open $out_dir/summary.rpt w]
  puts $summary [format "%-44s %-28s %8s %8s %8s" net "box (um)" start eco new]
  set total 0
  set new_markers {}
  foreach entry $boxes {
    lassign $entry name x1 y1 x2 y2
    set file [regsub -all {[^A-Za-z0-9_]} $name _].rpt
    if {![file exists $out_dir/eco/$file]} { error "eco_drc: the revision's side has no report for $name" }
    set before [markers $box_dir/$file]
    set after [markers $out_dir/eco/$file]
    set new [lmap marker $after { expr {$marker in $before ? [continue] : $marker} }]
    incr total [llength $new]
    lappend new_markers {*}[lmap marker $new { list $name $marker }]
    puts $summary [format "%-44s %-28s %8d %8d %8d" $name \
      [format "%.1f %.1f %.1f %.1f" {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {double($value) / $dbu} }]] \
      [llength $before] [llength $after] [llength $new]]
  }
  foreach marker [lrange $new_markers 0 19] { puts $summary "new: [join $marker { | }]" }
  close $summary
  puts "ECO DRC: [llength $boxes] boxes, $total markers that the start layout does not have"
  if {$total} { error "eco_drc: $total new markers, see $out_dir/summary.rpt" }
}
