# Hand-off views of the final layout at one corner: Liberty, and the LEF
# abstract with the slow one

set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] load_corners.tcl]
set result_dir $::env(FLOW_RESULTS)
set view_dir $result_dir/views
file mkdir $view_dir/sdc

# Constraints without drivers
# The model must not count the driving cell of the clock port into every
# arc (about 25 ps), which would read hold at the next level too well. The
# views are timed from a copy of the constraints without set_driving_cell.
foreach name {func.sdc interfaces.sdc} {
  set source [open $flow_dir/../constraints/$name]
  set copy [open $view_dir/sdc/$name w]
  foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $copy $line }
  }
  close $source
  close $copy
}

read_db $result_dir/10_final.odb
set ::clock_tree_built 1
read_sdc $view_dir/sdc/func.sdc
source $platform_dir/setRC.tcl
read_spef $result_dir/10_final.spef

# Liberty
write_timing_model -scene $::env(VIEW_CORNER) -library_name willamette_etx_$::env(VIEW_CORNER) \
  $view_dir/willamette_etx_$::env(VIEW_CORNER).lib

# Abstract
# The notch obstructions keep our own cells and wires out of the video
# decoder's corner. In the abstract they would shut the decoder out of it,
# so they go before it is written (the database on disk keeps them), and
# the obstructions follow the layout's own shapes, which leave the notch
# open.
if {$::env(VIEW_CORNER) eq "slow"} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef $view_dir/willamette_etx.lef
}
