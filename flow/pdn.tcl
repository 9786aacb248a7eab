# Power grid and bumps

source [file join [file dirname [info script]] load.tcl]
set result_dir $::env(FLOW_RESULTS)
load_stage $result_dir/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The notch obstructions trim every strap and rail at the notch edge.
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
# M8 and M9 repeat every 6.25 um, which divides the bump pitch, so every
# bump pad sees its straps in the same place. They carry no signals, so
# their straps are as wide as the layers allow (2 um at most, and 1 um of
# space beside anything wider than 1 um): 1.96 um leaves 1.165 um between
# VDD and VSS. With 1.6 um straps the sign-off drop on VDD was 2.48%
# against 2.4%, in the northwest corner, 50 um from the nearest VDD bump.
set top_pitch [expr {$bump_pitch / 8}]
set top_width 1.96
set top_spacing [expr {$top_pitch / 2 - $top_width}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids: the macros' supply pins are M4 bars under the M5 straps.
# The context register files draw the most current of the eight (the coder
# reads and writes a context for almost every bin), and sign-off put the
# worst drop of both rails at lane 0's, whose bars reach the grid through
# two VDD and one VSS M5 strap. Each gets M5 straps every 1.8 um over it,
# on the core grid's positions (VDD centres at 4.08 + 5.4 k um, VSS 2.7 um
# further), joined to its bars and to the M6 straps above.
set core_m5_vdd 4.08
set context_pitch 1.8
set context_grids 0
foreach inst [$block getInsts] {
  if {![string match {*u_ctx_ram.u_macro} [$inst getName]]} continue
  set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set first [expr {$core_m5_vdd + $context_pitch * ceil(($left + 0.3 - $core_m5_vdd) / $context_pitch)}]
  set name context_[incr context_grids]
  # -instances takes regular expressions: the name, with its specials escaped
  set pattern "^[regsub -all {[][\\.]} [$inst getName] {\\&}]\$"
  define_pdn_grid -name $name -macro -instances [list $pattern] -grid_over_pg_pins -voltage_domains CORE -halo 2.0
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing [expr {$context_pitch / 2 - 0.12}] \
    -pitch $context_pitch -offset [expr {$first - $left}] -starts_with POWER
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
}
if {$context_grids == 0} { error "no context register file found for its grid" }
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}

# M8 keepout at the notch
# Left alone, the generator ends the north arm's M8 straps 0.888 um from
# the notch, where metal over 1 um wide needs 1 um, and the router flags
# all 15 of them. For its run only, M8 keeps out of a band of that width
# round the notch, so those straps end at the last M9 strap clear of it.
set wide_space 1.0
set notch_box [[lindex [$block getObstructions] 0] getBBox]
set band [expr {round($wide_space * $dbu)}]
set keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] \
  [expr {[$notch_box xMin] - $band}] [expr {[$notch_box yMin] - $band}] [$notch_box xMax] [$notch_box yMax]]

pdngen -dont_add_pins
odb::dbObstruction_destroy $keepout

# Top straps clear of the notch
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
      set gap [expr {max([$notch_box xMin] - [$box xMax], [$notch_box yMin] - [$box yMax])}]
      if {$gap < $band} {
        error [format "%s strap of %s ends %.3f um from the notch, under %.1f um" \
          [[$box getTechLayer] getName] $net_name [expr {$gap / double($dbu)}] $wide_space]
      }
    }
  }
}

# Context straps on the core grid's M5 positions: a strap of either net
# off them would stand too close to a core strap of the other.
set off_grid {}
foreach net_name {VDD VSS} phase {0.0 2.7} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      # full straps only: the generator leaves minimum-width pieces at a
      # macro's halo by the core's edge
      if {[$box xMax] - [$box xMin] != round(0.12 * $dbu)} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set step [expr {($centre - $core_m5_vdd - $phase) / $context_pitch}]
      if {abs($step - round($step)) > 0.01} {
        lappend off_grid [format "%s M5 strap at x = %.3f um (%.3f to %.3f, y %.3f to %.3f)" $net_name $centre \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}
if {[llength $off_grid]} {
  puts [join $off_grid "\n"]
  error "[llength $off_grid] M5 straps are off the grid of $context_pitch um"
}

# Bumps
# Rows 50 um apart, centred in the die height, so that each arm (half the
# height) holds two; columns 50 um apart near the middle of the width, each
# pad centred between a VDD and a VSS strap so that it covers two M9 straps
# of either net. VDD and VSS alternate along rows and columns, and no pad
# lies over the notch. Each bump becomes a supply pin on the M9 straps of
# its net under its pad.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set notch [lindex [$block getObstructions] 0]
set notch_x [expr {[[$notch getBBox] xMin] / double($dbu)}]
set notch_y [expr {[[$notch getBBox] yMin] / double($dbu)}]
set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set half [expr {$bump_pad / 2}]
set m9 [[ord::get_db_tech] findLayer M9]
set strap {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9} {
      lappend strap [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
set between [expr {[tcl::mathfunc::min {*}$strap] + $top_pitch / 4}]
set centred [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_x [expr {$between + $top_pitch * round(($centred - $between) / $top_pitch)}]

set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    if {$x + $half > $notch_x && $y + $half > $notch_y} continue
    lappend bumps [list [expr {($row + $column) % 2 ? "VSS" : "VDD"}] $x $y]
  }
}

# Feed points: every 4 um along each M9 strap of the bump's net under its pad
set sources {}
foreach bump $bumps {
  lassign $bump net_name x y
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  $pin setPlacementStatus FIRM
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      set left [expr {[$box xMin] / double($dbu)}]
      set right [expr {[$box xMax] / double($dbu)}]
      if {$left < $x - $half || $right > $x + $half} continue
      odb::dbBox_create $pin $m9 [$box xMin] [expr {round(($y - $half) * $dbu)}] \
        [$box xMax] [expr {round(($y + $half) * $dbu)}]
      set centre [expr {($left + $right) / 2}]
      foreach offset {-6 -2 2 6} {
        lappend sources [list $net_name $centre [expr {$y + $offset}]]
      }
    }
  }
}
puts "Bumps: [llength $bumps] ($columns columns, $rows rows from [format %.2f $first_x], [format %.2f $first_y]), [llength $sources] feed points"

# Feed points for the sign-off configuration
set file [open $result_dir/power_sources.toml w]
puts $file "# Generated by flow/pdn.tcl from the bump grid of this layout."
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach source $sources {
    lassign $source name x y
    if {$name eq $net_name} { lappend points [format {["M9", %.3f, %.3f]} $x $y] }
  }
  puts $file "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $file

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

save_stage 3_pdn
