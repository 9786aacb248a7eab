# Clock insertion delay and skew of a layout with a built tree, at the slow corner

set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/load.tcl
set_thread_count 2

foreach name {CLOCK_LAYOUT CLOCK_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock tree: $name is not set" }
}
set layout $::env(CLOCK_LAYOUT)
file delete $::env(CLOCK_RESULT)
if {![file readable $layout]} { error "clock tree: $layout cannot be read" }
read_def $layout

set clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

set figures {}
set failures {}

# The clock gate that a clock pin sits behind, through buffers and inverters
proc gate_of {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 32} {incr depth} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} { return "" }
    set inst [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property [get_property $inst liberty_cell] name]
    if {[string match ICG* $master]} { return [get_full_name $inst] }
    set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
    if {[llength $inputs] != 1} { return "" }
    set net [get_nets -of_objects [lindex $inputs 0]]
  }
  return ""
}

foreach clock {clk reg_clk} {
  set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
  if {![llength $sinks]} { lappend failures "$clock reaches no register"; continue }

  # A root net that still drives registers itself means no tree was built
  set root_sinks [llength [get_pins -quiet -of_objects [get_nets $clock] -filter "is_register_clock == 1"]]
  if {$root_sinks > 10} {
    lappend failures "$clock: the port drives $root_sinks register clock pins directly, so no tree was built"
  }

  set late {}
  set early {}
  foreach pin $sinks {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set sum 0.0
  foreach value $late { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $late]}]
  set longest [lindex $late end]
  set shortest [lindex $early 0]

  puts [format "%-8s %6d sinks  insertion delay %.1f to %.1f ps, mean %.1f ps  spread %.1f ps" \
          $clock [llength $sinks] $shortest $longest $mean [expr {$longest - $shortest}]]
  lappend figures "${clock}_sinks [llength $sinks]" "${clock}_root_sinks $root_sinks" \
    [format "${clock}_latency_min_ps %.1f" $shortest] [format "${clock}_latency_max_ps %.1f" $longest] \
    [format "${clock}_latency_mean_ps %.1f" $mean] [format "${clock}_spread_ps %.1f" [expr {$longest - $shortest}]]

  # Each clock gate: when it gets the clock, and how much later its registers do
  if {$clock eq "clk"} {
    array unset branch
    foreach pin $sinks {
      set gate [gate_of $pin]
      if {$gate ne ""} { lappend branch($gate) [get_property $pin arrival_max_rise] }
    }
    puts [format "  %-42s %-34s %6s %9s %11s" "clock gate" "behind" sinks "gate ps" "sinks ps"]
    foreach gate [lsort [lmap cell [get_cells -filter "ref_name =~ ICG*" *] { get_full_name $cell }]] {
      set clock_pin [get_pins $gate/CLK]
      set parent [gate_of $clock_pin]
      set count 0
      set branch_mean "-"
      if {[info exists branch($gate)]} {
        set count [llength $branch($gate)]
        set sum 0.0
        foreach value $branch($gate) { set sum [expr {$sum + $value}] }
        set branch_mean [format %.1f [expr {$sum / $count}]]
      }
      puts [format "  %-42s %-34s %6d %9.1f %11s" $gate [expr {$parent eq "" ? "-" : $parent}] $count \
              [get_property $clock_pin arrival_max_rise] $branch_mean]
    }
  }
}

# Skew between registers that share a path
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

set output [open $::env(CLOCK_RESULT) w]
puts $output "layout $layout"
puts $output "wires $wires"
foreach line $figures { puts $output $line }
close $output

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  error "clock tree: [llength $failures] failures"
}
puts "clock tree report: $layout, wires $wires, figures in $::env(CLOCK_RESULT)"
