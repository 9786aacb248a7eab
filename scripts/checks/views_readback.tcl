# Read-back of the hand-off views: own port timing at one corner, or one constraint file

set root [file normalize [file join [file dirname [info script]] ../..]]
foreach name {VIEWS_LAYOUT VIEWS_INPUT VIEWS_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "views: $name is not set" }
}
set layout $::env(VIEWS_LAYOUT)
set views $::env(VIEWS_INPUT)
set result $::env(VIEWS_RESULT)
file delete $result $result.sdc

if {[info exists ::env(VIEWS_CORNER)]} {
  set corners [list $::env(VIEWS_CORNER)]
} else {
  set corners {slow typical fast}
}
source $root/flow/load_corners.tcl
set_thread_count 4
read_db $layout/10_final.odb

# The committed constraints propagate the clocks only once this is set.
# The hand-off copies always do.
set ::clock_tree_built 1

set figures {}

if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
  read_sdc $views/model_sdc/func.sdc
  source $platform_dir/setRC.tcl
  utl::teeStringBegin
  read_spef $views/willamette_etx_$corner.spef
  set messages [utl::teeStringEnd]
  lappend figures "session corner $corner" "session parasitics_warnings [regexp -all -line {^\[WARNING} $messages]"

  proc port_value {port property} {
    set value [get_property [get_ports $port] $property]
    if {![string is double -strict $value]} { error "views: $port has no $property ($value)" }
    return $value
  }
  proc record {port name value} {
    lappend ::figures [format "%s %s %.2f" $port $name $value]
  }

  # Ports compared with the Liberty views, and their clocks
  set outputs {m_axis_tvalid clk s_axis_tready clk reg_ack reg_clk}
  set inputs {s_axis_tvalid clk reg_req reg_clk}

  foreach clock {clk reg_clk} {
    foreach edge {rise fall} {
      record $clock slew_$edge [port_value $clock slew_max_$edge]
    }
  }
  foreach {port clock} $outputs {
    record $port load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
  }
  foreach {port clock} $inputs {
    foreach edge {rise fall} {
      record $port slew_$edge [port_value $port slew_max_$edge]
    }
  }

  # Setup and hold time at an input, from its worst paths
  proc check_times {port clock suffix} {
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      set late [port_value $port arrival_max_$edge]
      set early [port_value $port arrival_min_$edge]
      record $port setup_$edge$suffix [expr {$period - $late - [port_value $port slack_max_$edge]}]
      record $port hold_$edge$suffix [expr {$early - [port_value $port slack_min_$edge]}]
    }
  }
  proc output_times {port suffix} {
    foreach edge {rise fall} {
      record $port late_$edge$suffix [port_value $port arrival_max_$edge]
      record $port early_$edge$suffix [port_value $port arrival_min_$edge]
    }
  }

  # Constraints as written
  foreach {port clock} $inputs { check_times $port $clock _constrained }
  foreach {port clock} $outputs { output_times $port _constrained }

  # As the model sees them
  # The model leaves clock uncertainty to the chip, and its clock-to-output
  # arcs carry no OCV derate because the chip derates them like any cell
  # arc. Setup and hold are taken without uncertainty but with the block's
  # derate, clock-to-output without derate.
  foreach clock {clk reg_clk} {
    set_clock_uncertainty -setup 0 [get_clocks $clock]
    set_clock_uncertainty -hold 0 [get_clocks $clock]
  }
  foreach {port clock} $inputs { check_times $port $clock "" }
  unset_timing_derate
  foreach {port clock} $outputs { output_times $port "" }
} else {
  set constraints $::env(VIEWS_SDC)
  source $platform_dir/setRC.tcl
  foreach corner $corners {
    read_spef -corner $corner $views/willamette_etx_$corner.spef
  }

  # Every warning and error of the read
  utl::teeStringBegin
  set failed [catch {read_sdc $constraints} failure]
  set messages [utl::teeStringEnd]
  foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $messages] {
    lappend figures "warning $line"
  }
  if {$failed} { lappend figures "error [lindex [split $failure \n] 0]" }

  # Reference pins named in the file
  set handle [open $constraints]
  set text [read $handle]
  close $handle
  foreach name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]] {
    regexp {\{([^\}]*)\}} $name -> name
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend figures "reference_pin missing $name"
    } elseif {![get_property $pin is_register_clock]} {
      lappend figures "reference_pin not_register_clock $name"
    } else {
      lappend figures "reference_pin found $name"
    }
  }

  # What the timer holds, for the comparison of modes
  write_sdc -no_timestamp $result.sdc
}

set handle [open $result w]
puts $handle [join $figures \n]
close $handle
puts "views read-back figures in $result"
