source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
set slice_dir [file join [file dirname $build_dir] slice]

# DESIGN
foreach lib [concat $libs(SS) [list $slice_dir/dcmp_slice_SS.lib]] {
  read_liberty $lib
}
read_db $build_dir/pdn.odb
set block [ord::get_db_block]

# CONSTRAINTS
# OpenSTA only warns about a name that matches nothing, so such a warning stops the stage here, and so does an
# unconstrained endpoint. check_setup also lists the endpoints that only a set_max_delay bounds (the
# asynchronous pins into the synchronizers and the slices), so a listed endpoint that a timed path reaches
# does not count.
tee -variable sdc_messages {read_sdc constraints/dcmp_func.sdc}
if {[regexp {STA-\d+\].*(not found|not allowed)} $sdc_messages]} {
  utl::error FLW 1 "constraints/dcmp_func.sdc names objects that do not exist"
}
proc check_constraints {report when} {
  tee -variable messages {
    check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
  }
  set problems {}
  foreach line [split $messages \n] {
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$name eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]
        || ($pin ne "NULL" && [llength [find_timing_paths -to $pin]] > 0)} continue
    lappend problems $name
  }
  if {[llength $problems]} {
    set channel [open $report w]
    puts $channel [join $problems \n]
    close $channel
    utl::error FLW 2 "check_setup is not clean$when, see reports/[file tail $report]"
  }
}
check_constraints $build_dir/reports/check_setup.rpt ""

# ESTIMATES
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# GLOBAL PLACEMENT
# The global placer takes padding only for all cells alike, so every cell gets one site on each side here.
# Legalization pads just the masters with five or more signal pins.
global_placement -skip_io -density 0.65 -pad_left 1 -pad_right 1

# The pixel pins stay within the span of the slice rows, the stream pins within their window, and the rest stays
# on the west edge.
set rows_left [ord::dbu_to_microns [[$block getDieArea] xMax]]
set rows_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set rows_left [expr {min($rows_left, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
    set rows_right [expr {max($rows_right, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set stream_left [odb::dbDoubleProperty_find $block dcmp_stream_left]
set stream_right [odb::dbDoubleProperty_find $block dcmp_stream_right]
if {$stream_left eq "NULL" || $stream_right eq "NULL"} {
  utl::error FLW 9 "the floorplan has no stream port window"
}
set_io_pin_constraint -region bottom:[$stream_left getValue]-[$stream_right getValue] -pin_names [get_ports strm_*]
set_io_pin_constraint -region top:$rows_left-$rows_right -pin_names [get_ports pix_*]
set west_ports {}
foreach port [get_ports *] {
  if {![string match strm_* [get_name $port]] && ![string match pix_* [get_name $port]]} {
    lappend west_ports $port
  }
}
set_io_pin_constraint -region left:* -pin_names $west_ports
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

global_placement -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1

# SCAN CHAINS
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
}
global_connect

# The chains add paths from scan_in and to scan_out, so the check runs again.
check_constraints $build_dir/reports/check_setup.rpt " after scan stitching"

# MACRO CHECK
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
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

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $build_dir/reports/global_place.rpt
report_tns >> $build_dir/reports/global_place.rpt
report_design_area >> $build_dir/reports/global_place.rpt
write_db $build_dir/global_place.odb
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/reports/global_place.png
