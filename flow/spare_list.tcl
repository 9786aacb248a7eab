# List of the spare and revision cells, written where they are placed and
# held against every later stage, so that none is removed, resized or moved

proc spare_cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [string match {u_regs.u_revision.*} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc write_spare_list {file} {
  set handle [open $file w]
  foreach inst [spare_cells [ord::get_db_block]] {
    puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $handle
}

proc check_spare_list {file} {
  set block [ord::get_db_block]
  set handle [open $file]
  set listed [split [string trim [read $handle]] \n]
  close $handle
  set faults {}
  foreach entry $listed {
    lassign $entry name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    set now [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne $entry} { lappend faults "$name is now $now, was $entry" }
    if {![$inst isFixed]} { lappend faults "$name is no longer fixed" }
  }
  set count [llength [spare_cells $block]]
  if {$count != [llength $listed]} { lappend faults "$count spare and revision cells, [llength $listed] listed" }
  if {[llength $faults]} {
    error "spare cells changed:\n[join [lrange $faults 0 9] \n]"
  }
  puts "Spare and revision cells kept: [llength $listed]"
}
