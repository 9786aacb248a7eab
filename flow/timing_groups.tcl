# Worst setup paths at the slow corner by group: the context macro's read,
# the rest of the context loop, context initialization, the input FIFO's
# reads into each lane and each lane's ready back, the rewriter's reads of
# each lane, the register block's reads, slice-data parser, ports and the
# rest. A placed database
# is timed on placement estimates with ideal clocks, a routed one with its
# SPEF and the tree propagated.

set corners {slow}
source [file join [file dirname [info script]] load_corners.tcl]
set database $::env(GROUPS_DB)
set spef [expr {[info exists ::env(GROUPS_SPEF)] ? $::env(GROUPS_SPEF) : ""}]
set out [open $::env(GROUPS_OUT) w]

if {$spef ne ""} { set ::clock_tree_built 1 }
read_db $database
read_constraints
source $platform_dir/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  estimate_parasitics -placement
}

# Group of a path by its end and start points. The context loop ends in the
# range, the state and bypass registers, the low stage's operation or the
# context macro's write pins.
proc path_group {from to} {
  set from [string map {\\ {}} $from]
  set to [string map {\\ {}} $to]
  if {[string first . $from] < 0 || [string first . $to] < 0} { return ports }
  if {[string match "*u_coder.init_*" $to] || [string match "*u_coder.init_*" $from]} { return initialization }
  if {[string match "*u_coder.u_ctx_ram*" $from]} { return context_read }
  foreach end {range* stage_state* bypass_* low_* u_ctx_ram*} {
    if {[string match "*u_coder.$end" $to]} { return context_loop }
  }
  if {[regexp {^u_in_fifo\.} $from] && [regexp {^gen_lane\[(\d+)\]} $to -> lane]} { return fifo_read_lane$lane }
  if {[regexp {^gen_lane\[(\d+)\]} $from -> lane] && [regexp {^u_in_fifo\.} $to]} { return fifo_ready_lane$lane }
  if {[regexp {^gen_lane\[(\d+)\]} $from -> lane] && [regexp {^u_rewriter\.} $to]} { return rewriter_read_lane$lane }
  if {[regexp {^u_regs\.} $to] && ![regexp {^u_regs\.} $from]} { return register_read }
  if {[string match "*u_parser.*" $to]} { return parser }
  return others
}

set lanes [llength [get_ports s_axis_lane_ready*]]
set groups {context_read context_loop initialization}
foreach kind {fifo_read fifo_ready rewriter_read} {
  for {set lane 0} {$lane < $lanes} {incr lane} { lappend groups ${kind}_lane$lane }
}
lappend groups register_read parser ports others
foreach group $groups {
  dict set worst $group ""
  dict set count $group 0
  dict set short $group 0
}
set period [get_property [get_clocks clk] period]
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack -slack_max 100]
foreach path $paths {
  set from [get_full_name [$path startpoint]]
  set to [get_full_name [$path endpoint]]
  set slack [sta::time_sta_ui [$path slack]]
  set group [path_group $from $to]
  dict incr count $group
  if {$slack < 0} { dict incr short $group }
  if {[dict get $worst $group] eq ""} { dict set worst $group [list $slack $from $to] }
}

puts $out [format "timing groups of %s (%s), clk %.0f ps, endpoints with under 100 ps of slack" \
  [file tail $database] [expr {$spef eq "" ? "placement estimate, ideal clocks" : "routed, propagated clocks"}] $period]
puts $out [format "%-20s %9s %7s %9s  %s" group worst_ps short "under100" "worst path"]
foreach group $groups {
  set entry [dict get $worst $group]
  if {$entry eq ""} {
    puts $out [format "%-20s %9s %7d %9d  %s" $group - 0 0 "none under 100 ps"]
    continue
  }
  lassign $entry slack from to
  puts $out [format "%-20s %9.1f %7d %9d  %s -> %s" $group $slack [dict get $short $group] [dict get $count $group] $from $to]
}

# Ports by interface and direction, whatever their slack
puts $out ""
puts $out [format "%-22s %9s  %s" "interface" worst_ps "worst path"]
foreach {interface direction names} {
  input_stream in {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tid* s_axis_tdest*}
  input_stream out {s_axis_tready s_axis_lane_ready*}
  output_stream in {m_axis_tready}
  output_stream out {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tid*}
  register_port in {reg_req reg_write reg_addr* reg_wdata*}
  register_port out {reg_ack reg_rdata*}
  scan in {scan_en scan_in*}
  scan out {scan_out*}
} {
  set ports [get_ports $names]
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 \
               {*}[expr {$direction eq "in" ? [list -from $ports] : [list -to $ports]}]]
  set label "$interface $direction"
  if {![llength $paths]} {
    puts $out [format "%-22s %9s  %s" $label - "no constrained path"]
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%-22s %9.1f  %s -> %s" $label [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
# Crossings by lane, whatever their slack
puts $out ""
puts $out [format "%-22s %9s  %s" "crossing" worst_ps "worst path"]
set crossings {}
set others_regs {^(gen_lane\[\d+\]|u_dispatcher|u_event_counters|u_in_fifo|u_rewriter)\..*}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_cells "^gen_lane\\\[$lane\\\]\\..*"
  lappend crossings "fifo_read lane $lane" {^u_in_fifo\..*} $lane_cells \
    "fifo_ready lane $lane" $lane_cells {^u_in_fifo\..*} \
    "rewriter_read lane $lane" $lane_cells {^u_rewriter\..*}
}
lappend crossings "register_read" $others_regs {^u_regs\..*}
foreach {label from to} $crossings {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 \
               -from [get_cells -regexp $from] -to [get_cells -regexp $to]]
  if {![llength $paths]} {
    puts $out [format "%-22s %9s  %s" $label - "no constrained path"]
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%-22s %9.1f  %s -> %s" $label [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $out
