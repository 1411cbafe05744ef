source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
set slice_dir [file join [file dirname $build_dir] slice]

# DESIGN
foreach lib [concat $libs(SS) [list $slice_dir/dcmp_slice_SS.lib]] {
  read_liberty $lib
}
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CONSTRAINTS
# OpenSTA only warns about a name that matches nothing, so such a warning stops the stage here, and so does an
# unconstrained endpoint. check_setup also lists the endpoints that only a set_max_delay bounds (the
# asynchronous pins into the synchronizers and the slices), so a listed endpoint that a timed path reaches
# does not count.
tee -variable sdc_messages {read_sdc constraints/dcmp_func.sdc}
if {[regexp {STA-\d+\].*(not found|not allowed)} $sdc_messages]} {
  utl::error FLW 1 "constraints/dcmp_func.sdc names objects that do not exist"
}
tee -variable setup_messages {
  check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
}
set setup_problems {}
foreach line [split $setup_messages \n] {
  set name [string trim $line]
  set pin [sta::find_pin $name]
  if {$name eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]
      || ($pin ne "NULL" && [llength [find_timing_paths -to $pin]] > 0)} continue
  lappend setup_problems $name
}
if {[llength $setup_problems]} {
  set report [open $build_dir/reports/check_setup.rpt w]
  puts $report [join $setup_problems \n]
  close $report
  utl::error FLW 2 "check_setup is not clean, see reports/check_setup.rpt"
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ROW GRID
# Rails and M5 and M6 straps serve the top's own rows. The slices' obstructions keep them off the slices.
define_pdn_grid -name rows_grid -voltage_domains CORE
add_pdn_stripe -grid rows_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rows_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rows_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08 -snap_to_grid
add_pdn_stripe -grid rows_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08 -snap_to_grid
add_pdn_connect -grid rows_grid -layers {M1 M2}
add_pdn_connect -grid rows_grid -layers {M2 M5}
add_pdn_connect -grid rows_grid -layers {M5 M6}

# MESH
# VDD and VSS on M8 and M9 about every 20 um over the whole block, pins on M9 for the bumps. A slice's current
# is drawn at its centre in the top's analysis, on the supply pin nearest it, and the M6 pins carry it sideways
# at 1.3 ohm/um. So the M9 pitch is a sixth of the slice columns' pitch, and a VSS and a VDD strap straddle
# every column's centre line, where their via stacks land next to that point. The cut pitch keeps the V8
# arrays legal in the GDS.
set column_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcmp_slice"} continue
  set box [$inst getBBox]
  lappend column_centres [expr {([$box xMin] + [$box xMax]) / 2}]
}
set column_centres [lsort -integer -unique $column_centres]
if {[llength $column_centres] != 4} {
  utl::error FLW 23 "expected four slice columns, found [llength $column_centres]"
}
set column_pitch [expr {[lindex $column_centres 1] - [lindex $column_centres 0]}]
set mesh_pitch [ord::dbu_to_microns [expr {$column_pitch / 6}]]
if {$column_pitch % (6 * [$tech getManufacturingGrid])} {
  utl::error FLW 24 "the slice column pitch [ord::dbu_to_microns $column_pitch] um does not divide into six"
}
set strap_width 2.0
set strap_spacing 1.2
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set first_centre [expr {[ord::dbu_to_microns [lindex $column_centres 0]] - ($strap_width + $strap_spacing) / 2}]
set mesh_offset [expr {fmod($first_centre - $core_left, $mesh_pitch)}]
define_pdn_grid -name mesh_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid mesh_grid -layer M8 -width $strap_width -spacing $strap_spacing -pitch 20.0 -offset 5.0
add_pdn_stripe -grid mesh_grid -layer M9 -width $strap_width -spacing $strap_spacing -pitch $mesh_pitch \
  -offset $mesh_offset
add_pdn_connect -grid mesh_grid -layers {M8 M9} -cut_pitch 0.114

pdngen

# VIA STACKS FROM M6 TO M9
# pdngen cannot build these stacks beside the reserved M7 tracks, so they are drawn here. Wherever an M9 strap
# crosses an M6 strap or slice supply pin of its own net, single-cut stacks stand on every third M7 track,
# on the first track of each pair that is not reserved. Each lands on a minimum-width M7 piece 72 nm long (the
# layer's minimum area), and the stacks of one crossing share an M8 bar at least 0.2 um long, which meets M8's
# minimum area. A crossing is skipped where its bar would come near an M8 strap that it does not lie inside.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set via89 [$tech findVia VIA89]
set first_track [ord::microns_to_dbu 0.016]
set stack_pitch [ord::microns_to_dbu 0.192]
set least_bar [ord::microns_to_dbu 0.2]
set clearance [ord::microns_to_dbu 0.2]

proc wire_rects {net layer} {
  set rects {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rects
}

proc slice_pin_rects {block net_name layer} {
  set rects {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dcmp_slice"} continue
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
        }
        lappend rects [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
      }
    }
  }
  return $rects
}

set stacks 0
set skipped 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set lower_rects [concat [wire_rects $net $m6] [slice_pin_rects $block $net_name $m6]]
  set m8_straps {}
  foreach other {VDD VSS} {
    foreach rect [wire_rects [$block findNet $other] $m8] {
      lappend m8_straps [list [expr {$other eq $net_name}] {*}$rect]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach upper [wire_rects $net $m9] {
    lassign $upper upper_left upper_bottom upper_right upper_top
    foreach lower $lower_rects {
      lassign $lower lower_left lower_bottom lower_right lower_top
      set left [expr {max($upper_left, $lower_left) + 27}]
      set right [expr {min($upper_right, $lower_right) - 27}]
      if {$left > $right || $lower_bottom < $upper_bottom || $lower_top > $upper_top} continue
      set y [expr {($lower_bottom + $lower_top) / 2}]
      set first [expr {$first_track + $stack_pitch * int(ceil(double($left - $first_track) / $stack_pitch))}]
      if {$first > $right} continue
      set last [expr {$first + $stack_pitch * (($right - $first) / $stack_pitch)}]
      set middle [expr {($first + $last) / 2}]
      set bar_left [expr {min($first - 27, $middle - $least_bar / 2)}]
      set bar_right [expr {max($last + 27, $middle + $least_bar / 2)}]

      set blocked 0
      set on_strap 0
      foreach strap $m8_straps {
        lassign $strap same strap_left strap_bottom strap_right strap_top
        set inside [expr {$same && $strap_bottom <= $y - 20 && $strap_top >= $y + 20
                          && $strap_left <= $bar_left && $strap_right >= $bar_right}]
        if {$inside} {
          set on_strap 1
        } elseif {$strap_bottom < $y + 20 + $clearance && $strap_top > $y - 20 - $clearance
            && $strap_left < $bar_right + $clearance && $strap_right > $bar_left - $clearance} {
          set blocked 1
        }
      }
      if {$blocked} {
        incr skipped
        continue
      }

      # Inside an M8 strap of the same net, pdngen's V8 array already joins M8 to M9 there, and a cut of our own
      # would overlap it, so the stack ends on the strap.
      for {set track $first} {$track <= $last} {incr track $stack_pitch} {
        odb::dbSBox_create $swire $via67 $track $y STRIPE
        odb::dbSBox_create $swire $m7 [expr {$track - 16}] [expr {$y - 36}] [expr {$track + 16}] [expr {$y + 36}] \
          STRIPE
        odb::dbSBox_create $swire $via78 $track $y STRIPE
        if {!$on_strap} {
          odb::dbSBox_create $swire $via89 $track $y STRIPE
        }
        incr stacks
      }
      if {!$on_strap} {
        odb::dbSBox_create $swire $m8 $bar_left [expr {$y - 20}] $bar_right [expr {$y + 20}] STRIPE
      }
    }
  }
}
utl::info FLW 20 "$stacks via stacks from M6 to M9, $skipped crossings skipped beside an M8 strap"

# BUMPS
# The chip's flip-chip bumps feed the mesh. VDD and VSS each stand on a grid of 40 um, and the VSS rows sit 20 um
# above the VDD rows, so the two grids interleave. Every bump is centred on an M9 strap of its own net, on every
# other strap, taking the straps that centre the columns on the die. Sign-off feeds each bump over its 16 um pad,
# at points 2 um apart along the strap under it. The points are written to reports/bumps.toml, which is the
# [power] sources of signoff/dcmp.toml.
set bump_pitch 40.0
set pad_size 16.0
set point_step 2.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc bump_columns {centres die_width pad_size} {
  set fitting [lmap x $centres {expr {$x >= $pad_size / 2 && $x <= $die_width - $pad_size / 2 ? $x : [continue]}}]
  set best {}
  foreach parity {0 1} {
    set columns {}
    for {set index $parity} {$index < [llength $fitting]} {incr index 2} {
      lappend columns [lindex $fitting $index]
    }
    set offset [expr {abs(([lindex $columns 0] + [lindex $columns end]) / 2 - $die_width / 2)}]
    if {$best eq "" || $offset < $best_offset} {
      set best $columns
      set best_offset $offset
    }
  }
  return $best
}

set bump_sources {}
foreach net_name {VDD VSS} row_offset {0.0 20.0} {
  set centres {}
  foreach rect [wire_rects [$block findNet $net_name] $m9] {
    lassign $rect left bottom right top
    if {[ord::dbu_to_microns [expr {$top - $bottom}]] > $die_height / 2} {
      lappend centres [ord::dbu_to_microns [expr {($left + $right) / 2}]]
    }
  }
  set columns [bump_columns [lsort -real $centres] $die_width $pad_size]
  set rows {}
  set row_count [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
  set first_row [expr {($die_height - ($row_count - 1) * $bump_pitch) / 2 + $row_offset}]
  for {set row $first_row} {$row <= $die_height - $pad_size / 2} {set row [expr {$row + $bump_pitch}]} {
    lappend rows $row
  }
  foreach list [list $columns $rows] {
    foreach a [lrange $list 0 end-1] b [lrange $list 1 end] {
      if {$b - $a > $bump_pitch + 0.001} {
        utl::error FLW 21 [format "%s bumps %.3f um apart, more than the %.0f um grid" $net_name [expr {$b - $a}] \
          $bump_pitch]
      }
    }
  }
  set lines {}
  foreach row $rows {
    foreach column $columns {
      set points {}
      for {set y [expr {$row - $pad_size / 2 + $point_step / 2}]} {$y < $row + $pad_size / 2} \
          {set y [expr {$y + $point_step}]} {
        lappend points [format {["M9", %.3f, %.3f]} $column $y]
      }
      lappend lines "  [join $points {, }],"
    }
  }
  append bump_sources "sources.$net_name = \[\n[join $lines \n]\n\]\n"
  utl::info FLW 22 [format "%s: %d bumps in %d columns and %d rows" $net_name \
    [expr {[llength $columns] * [llength $rows]}] [llength $columns] [llength $rows]]
}
set channel [open $build_dir/reports/bumps.toml w]
puts -nonewline $channel $bump_sources
close $channel

# MACRO CHECK
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed] || $x % $grid || $y % $grid || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 7 "macro [$inst getName] is not fixed on the grid inside the core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      utl::error FLW 8 "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed_macros $inst
}

# SUPPLY CHECK
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 6 "$unconnected supply pins are not on VDD or VSS"
}
check_power_grid -net VDD -floorplanning -error_file $build_dir/reports/pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $build_dir/reports/pdn_vss.rpt

# REPORTS
write_db $build_dir/pdn.odb
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 $build_dir/reports/pdn.png
