# Hand-off views of the final layout. A session with VIEW_CORNER writes
# that corner's parasitics and Liberty, and at the slow corner also the
# abstract and the netlist with supplies. A session with VIEW_MODE writes
# that mode's constraints as the chip applies them to the routed block.

if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
} else {
  set corners {slow typical fast}
}
source [file join [file dirname [info script]] load_corners.tcl]
set result_dir $::env(FLOW_RESULTS)
set view_dir $result_dir/views
file mkdir $view_dir

read_db $result_dir/10_final.odb
set ::clock_tree_built 1

if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)

  # Netlist with supplies, fill and taps, for LVS at chip level
  # Both this and the abstract come before extraction, which drops the
  # router's patches from the database.
  if {$corner eq "slow"} {
    write_verilog -include_pwr_gnd $view_dir/willamette_etx_pg.v

    # Abstract
    # The notch obstructions keep our own cells and wires out of the video
    # decoder's corner. In the abstract they would shut the decoder out of
    # it, so they go before it is written (the database on disk keeps them),
    # and the obstructions follow the layout's own shapes, which leave the
    # notch open.
    foreach obstruction [[ord::get_db_block] getObstructions] {
      odb::dbObstruction_destroy $obstruction
    }
    write_abstract_lef $view_dir/willamette_etx.lef
  }

  # Constraints without drivers
  # The model must not count the driving cell of the clock port into every
  # arc (about 25 ps), which would read hold at the next level too well.
  # The views are timed from a copy of the constraints without
  # set_driving_cell.
  file mkdir $view_dir/model_sdc
  foreach {name file} [list func.sdc [dict get $mode_sdc func] interfaces.sdc $constraints_dir/interfaces.sdc] {
    set source [open $file]
    set copy [open $view_dir/model_sdc/$name w]
    foreach line [split [read $source] \n] {
      if {![string match "set_driving_cell *" [string trim $line]]} { puts $copy $line }
    }
    close $source
    close $copy
  }
  read_sdc $view_dir/model_sdc/func.sdc
  source $platform_dir/setRC.tcl

  # Parasitics
  # The kit's extraction rules hold one model, which every corner takes, as
  # at sign-off. The constraints' loads are set by now, so the timer reads
  # the parasitics with them.
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/willamette_etx_$corner.spef
  read_spef $view_dir/willamette_etx_$corner.spef

  # Liberty
  write_timing_model -scene $corner -library_name willamette_etx_$corner \
    $view_dir/willamette_etx_$corner.lib
} else {
  set mode $::env(VIEW_MODE)
  set mode_file [dict get $mode_sdc $mode]
  set mode_name constraints/[file tail $mode_file]
  read_sdc $mode_file
  source $platform_dir/setRC.tcl
  foreach corner $corners {
    read_spef -corner $corner $view_dir/willamette_etx_$corner.spef
  }

  # Budget reference pins
  # The committed constraints take each clock's reference register from the
  # sign-off installation's procedure, which a chip's tools do not have.
  # Asked again now that all three corners have their parasitics, it names
  # the register whose arrival lies nearest the mean at every corner, and
  # the copy names that pin itself.
  set references {}
  foreach clock {clk reg_clk} {
    set arrival [at_mean_arrival $clock]
    set index [lsearch -exact $arrival -reference_pin]
    if {$index < 0} { error "views: no register clock pin of $clock to count its budgets from" }
    set pin [get_full_name [lindex $arrival $index+1]]
    if {[get_full_name [get_pins $pin]] ne $pin} { error "views: the pin name $pin does not find its pin" }
    dict set references "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  }

  # Constraints in one file, clocks propagated
  set handle [open $mode_file]
  set text [read $handle]
  close $handle
  set handle [open $constraints_dir/interfaces.sdc]
  set interfaces [read $handle]
  close $handle
  set rules [list \
    {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock \[all_clocks\])\n\}} \
    {\1} \
    {source \[file join \[file dirname \[info script\]\] interfaces\.sdc\]\n} \
    [string map {\\ \\\\ & \\&} $interfaces] \
    {source /opt/signoff/sdc\.tcl\n} \
    {}]
  foreach {pattern replacement} $rules {
    if {![regsub $pattern $text $replacement text]} {
      error "views: $mode_name or interfaces.sdc no longer has the line that '$pattern' matches"
    }
  }
  set text [string map $references $text]
  if {[regexp {at_mean_arrival|\nsource |clock_tree_built} $text found]} {
    error "views: the copy of the $mode constraints still holds '$found'"
  }
  set handle [open $view_dir/willamette_etx_$mode.sdc w]
  puts $handle "# willamette_etx $mode mode, as the chip applies it to the routed block"
  puts $handle "# Written by flow/views.tcl from $mode_name and interfaces.sdc for"
  puts $handle "# the layout [file tail $result_dir]/10_final.odb. The clocks are propagated, and each"
  puts $handle "# budget counts from the clock pin of the register whose arrival lies nearest"
  puts $handle "# the mean of its clock at the slow, typical and fast corners of that layout."
  puts $handle ""
  puts -nonewline $handle $text
  close $handle
}
