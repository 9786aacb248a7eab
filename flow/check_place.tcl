# Checks that stop the flow after placement

source [file join [file dirname [info script]] load.tcl]
set result_dir $::env(FLOW_RESULTS)
set report_dir $::env(FLOW_REPORTS)
load_stage $result_dir/6_place.odb

# A constraint that matches nothing has already stopped load_stage.
set block [ord::get_db_block]
set faults {}

# Unconstrained endpoints
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock }
set file [open $report_dir/place_unconstrained.rpt w]
puts $file $setup_report
close $file
if {[regexp {There (are|is) \d+ (unconstrained endpoint|unclocked)} $setup_report]} {
  lappend faults "unconstrained or unclocked endpoints (place_unconstrained.rpt)"
}

# Macros: placed and fixed in place, inside the L and clear of each other
set die [$block getDieArea]
set notch [[lindex [$block getObstructions] 0] getBBox]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "$name lies outside the die"
  }
  if {[$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
    lappend faults "$name reaches into the notch"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies: every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $report_dir/place_grid_$net_name.rpt} message]} {
    lappend faults "$net_name grid: $message"
  }
}

if {[llength $faults]} {
  puts "Placement check: [llength $faults] faults"
  foreach fault [lrange $faults 0 19] { puts "  $fault" }
  exit 1
}
puts "Placement check: no unconstrained endpoint, legal macros, every supply pin on the grid"
