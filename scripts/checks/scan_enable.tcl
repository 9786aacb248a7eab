# scan_en budget in the functional mode, at the slow corner

set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/load.tcl
set_thread_count 2

foreach name {SCAN_ENABLE_LAYOUT SCAN_ENABLE_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "scan enable: $name is not set" }
}
set layout $::env(SCAN_ENABLE_LAYOUT)
file delete $::env(SCAN_ENABLE_RESULT)
if {![file readable $layout]} { error "scan enable: $layout cannot be read" }
read_def $layout

# Another functional SDC, for the check's own bad inputs
if {[info exists ::env(SCAN_ENABLE_SDC)] && $::env(SCAN_ENABLE_SDC) ne ""} {
  dict set mode_sdc func $::env(SCAN_ENABLE_SDC)
}
# A routed layout comes with its SPEF and a built clock tree; a placed one
# is timed with ideal clocks
set routed [expr {[info exists ::env(SCAN_ENABLE_SPEF)] && $::env(SCAN_ENABLE_SPEF) ne ""}]
set clock_tree_built $routed
read_constraints
source $platform_dir/setRC.tcl
if {$routed} {
  read_spef $::env(SCAN_ENABLE_SPEF)
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement, ideal clocks"
}

# Loads: SE of every scan flop and clock gate. Spare flops keep SE tied
# off until a metal revision wires them in.
set loads {}
foreach cell [get_cells -filter "ref_name =~ SDF* || ref_name =~ ICG*" *] {
  if {[string match spare_* [get_full_name $cell]]} { continue }
  lappend loads [get_pins [get_full_name $cell]/SE]
}
set load_count [llength $loads]
if {!$load_count} { error "scan enable: the layout has no scan flop or clock gate" }

# One worst path to each load. A load with no path is not timed.
set port [get_ports scan_en]
set ends [find_timing_paths -from $port -to $loads -path_delay max \
            -group_path_count [expr {2 * $load_count}] -endpoint_path_count 1]
set worst_slack ""
set worst_end ""
set longest_tree 0.0
set longest_end ""
set timed [dict create]
foreach end $ends {
  set points [get_property $end points]
  set start_arrival [get_property [lindex $points 0] arrival]
  set end_pin [get_property [lindex $points end] pin]
  set name [get_full_name $end_pin]
  dict set timed $name 1
  set tree [expr {[get_property [lindex $points end] arrival] - $start_arrival}]
  set slack [get_property $end slack]
  if {$worst_slack eq "" || $slack < $worst_slack} {
    set worst_slack $slack
    set worst_end $name
  }
  if {$tree > $longest_tree} {
    set longest_tree $tree
    set longest_end $name
  }
}

set failures {}
set untimed [expr {$load_count - [dict size $timed]}]
foreach pin $loads { if {![dict exists $timed [get_full_name $pin]]} { puts "untimed [get_full_name $pin]" } }
if {![dict size $timed]} {
  lappend failures "scan_en starts no timed path to any of $load_count SE pins"
} elseif {$untimed > 0} {
  lappend failures "$untimed of $load_count SE pins get no timed path from scan_en"
}

if {[dict size $timed]} {
  puts [format "scan_en: %d of %d SE pins timed, wires %s" [dict size $timed] $load_count $wires]
  puts [format "  tree from the port: longest %.1f ps, to %s" $longest_tree $longest_end]
  puts [format "  worst setup slack %.1f ps, at %s" $worst_slack $worst_end]
  if {$worst_slack < 0} {
    lappend failures [format "the scan_en tree is over its budget: setup slack %.1f ps at %s" $worst_slack $worst_end]
  }
}
report_checks -from $port -to $loads -path_delay max -format full -digits 1

set output [open $::env(SCAN_ENABLE_RESULT) w]
puts $output "layout $layout"
puts $output "wires $wires"
puts $output "se_pins $load_count"
puts $output "se_pins_timed [dict size $timed]"
if {[dict size $timed]} {
  puts $output [format "tree_longest_ps %.1f" $longest_tree]
  puts $output [format "setup_slack_ps %.1f" $worst_slack]
}
close $output

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  error "scan enable: [llength $failures] failures"
}
puts "scan enable: PASS, figures in $::env(SCAN_ENABLE_RESULT)"
