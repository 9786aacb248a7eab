# Standard-cell power of a layout under the activity of one bench run

set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/settings.tcl
set_thread_count 2

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "power: $name is not set" }
  return $::env($name)
}
proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} { error "power: $name names $path, which cannot be read" }
  return $path
}

set layout [input_file POWER_LAYOUT]
set saif [input_file POWER_SAIF]
set corner [setting POWER_CORNER]
set result [setting POWER_RESULT]
file delete $result
set spef ""
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set spef [input_file POWER_SPEF]
}

# Libraries of the corner
if {$corner ni {TT SS FF}} { error "power: unknown corner $corner" }
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x256} {
  read_lef $platform_dir/lef/$macro.lef
}
switch -glob -- $layout {
  *.def {
    read_def $layout
    set placed 1
  }
  *.v {
    read_verilog $layout
    link_design willamette_etx
    set placed 0
  }
  default { error "power: $layout is neither a DEF nor a Verilog netlist" }
}
set block [ord::get_db_block]

# Clocks
# A layout whose clock port no longer drives the registers itself has a
# tree, whose delays and slews count once the clocks are propagated.
read_sdc [dict get $mode_sdc func]
set root_sinks [llength [get_pins -quiet -of_objects [get_nets clk] -filter "is_register_clock == 1"]]
set clock_tree_built [expr {$root_sinks <= 10}]
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl

# Wires
if {$spef ne ""} {
  read_spef $spef
  set wires "extracted ([file tail $spef])"
} elseif {$placed} {
  estimate_parasitics -placement
  set wires "estimated from placement"
} else {
  set wires "none (synthesized netlist)"
}

# Activity
# The simulator writes a flat netlist's activity by net, which read_saif
# would match to ports alone, so each net's figures go on its pins here.
set period [get_property [get_clocks clk] period]
set handle [open $saif]
set stack {}
set duration 0
set nets 0
set missing {}
set annotated 0
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} continue
  if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend stack $name
  } elseif {$line eq "(NET"} {
    lappend stack (NET
  } elseif {$line eq ")"} {
    set stack [lrange $stack 0 end-1]
  } elseif {$stack eq {willamette_etx_tb dut (NET}} {
    if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} \
            $line -> name low high unknown toggles]} {
      error "power: cannot read '$line' in $saif"
    }
    if {$duration <= 0} { error "power: $saif gives no duration before its nets" }
    set name [string map {\\ {}} $name]
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      lappend missing $name
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
      set_power_activity -pins $pins -activity [expr {$toggles * $period / double($duration)}] \
        -duty [expr {$high / double($duration)}]
      incr annotated [llength $pins]
    }
    incr nets
  }
}
close $handle
if {$nets == 0} { error "power: $saif holds no net of willamette_etx_tb/dut" }
if {[llength $missing]} {
  error "power: [llength $missing] nets of the activity file are not in the layout, such as\
         [lrange $missing 0 4]; the simulated netlist is not this layout's"
}

# Every connected pin of a cell should now have its own activity
set pin_total 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} { incr pin_total }
  }
}
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set sources {}
foreach {- source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
  lappend sources "\"$source\": $count"
}
if {![llength $sources]} { error "power: cannot read the activity annotation report" }
puts "activity of $nets nets on $annotated pins, of $pin_total connected cell pins"

# Power by group
report_power -digits 4
report_power -format json -digits 6 > $result.groups
set handle [open $result.groups]
set report [read $handle]
close $handle
file delete $result.groups
set groups {}
foreach {- group body} [regexp -all -inline {"(\w+)":\s*\{([^\}]*)\}} $report] {
  set fields {}
  foreach {- key value} [regexp -all -inline {"(\w+)":\s*([-+0-9.eE]+)} $body] {
    lappend fields "\"$key\": $value"
  }
  if {[llength $fields] != 4} { error "power: cannot read group $group of the power report" }
  lappend groups "    \"$group\": {[join $fields {, }]}"
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![string match "*\"$group\":*" [join $groups]]} { error "power: the power report has no $group group" }
}

# Spare cells, apart
# Their own power, and for the spare flops the switching of their clock
# pins, which the report books to the clock buffers that drive them
set spare_cells [get_cells -quiet spare_*]
set spare_power 0.0
foreach cell $spare_cells {
  foreach {internal switching leakage total} [sta::instance_power $cell [sta::cmd_scene]] {}
  set spare_power [expr {$spare_power + $total}]
}
set spare_clock_pins 0.0
set voltage [dict get {TT 0.70 SS 0.63 FF 0.77} $corner]
foreach pin [get_pins -quiet spare_*_flop_*/CLK] {
  set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
  set capacitance [get_property [lindex [get_lib_pins */[$master getName]/CLK] 0] capacitance]
  set transitions [lindex [get_property $pin activity] 0]
  set spare_clock_pins [expr {$spare_clock_pins + $capacitance * 1e-15 * $voltage * $voltage * $transitions / 2}]
}
puts [format "Spare cells: %d, own power %.4f mW, spare flop clock pins %.4f mW" \
  [llength $spare_cells] [expr {$spare_power * 1e3}] [expr {$spare_clock_pins * 1e3}]]

# Macros and lanes, for the SRAM figures
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros "    {\"name\": \"[string map {\\ {}} [$inst getName]]\", \"master\": \"[[$inst getMaster] getName]\"}"
  }
}
set lanes [llength [get_ports s_axis_lane_ready*]]

set output [open $result w]
puts $output "{"
puts $output "  \"layout\": \"$layout\","
puts $output "  \"wires\": \"$wires\","
puts $output "  \"clock_tree\": [expr {$clock_tree_built ? "true" : "false"}],"
puts $output "  \"corner\": \"$corner\","
puts $output "  \"activity\": \"$saif\","
puts $output "  \"duration_ps\": $duration,"
puts $output "  \"nets\": $nets,"
puts $output "  \"pins_annotated\": $annotated,"
puts $output "  \"pins_connected\": $pin_total,"
puts $output "  \"annotation\": {[join $sources {, }]},"
puts $output "  \"lanes\": $lanes,"
puts $output "  \"groups\": {\n[join $groups ",\n"]\n  },"
puts $output "  \"spares\": {\"cells\": [llength $spare_cells], \"power_w\": $spare_power, \"flop_clock_pins_w\": $spare_clock_pins},"
puts $output "  \"macros\": \[\n[join $macros ",\n"]\n  \]"
puts $output "}"
close $output
puts "power figures in $result"
