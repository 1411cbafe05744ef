source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
set slice_dir [file join [file dirname $build_dir] slice]
file mkdir $build_dir/reports

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $slice_dir/dcmp_slice.lef]] {
  read_lef $lef
}
foreach lib [concat $libs(SS) [list $slice_dir/dcmp_slice_SS.lib]] {
  read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design dcmp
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

# SLICES BY QUERY
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcmp_slice"} continue
  if {![regexp {gen_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 3 "[$inst getName] has no slice index"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 8 || [lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 4 "expected gen_slice\[0\] to gen_slice\[7\], found [lsort [dict keys $slices]]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# AREA BY REGION
# Flops are sorted into regions by name, the first pattern that matches wins, and the region's logic is taken
# in proportion to its flops. Unknown names go to the spine.
set stream_patterns {u_link_in.* port_data* port_valid* port_first*}
set region_patterns [list \
  spine {*spine_*} \
  north {u_gatherer.* pix_*} \
  south $stream_patterns \
  west {u_ahb_slave.* u_cfg_bridge.* u_frame_sync.* u_hclk_reset_sync.* access_* ahb_*}]
array set flop_area {spine 0.0 north 0.0 south 0.0 west 0.0}
set cell_area 0.0
set all_flop_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![$master isSequential]} continue
  set all_flop_area [expr {$all_flop_area + $area}]
  set region spine
  foreach {name patterns} $region_patterns {
    if {1 in [lmap pattern $patterns {string match $pattern [$inst getName]}]} {
      set region $name
      break
    }
  }
  set flop_area($region) [expr {$flop_area($region) + $area}]
}
set logic_factor [expr {$cell_area / $all_flop_area}]

# OUTLINE
# Slices stand in two rows of four with plain channels between them. The strips and the spine get their cells
# at 50% utilization across the slice rows. The spine must also carry both halves of the beat bus along its
# length, which at half of the M4 and M6 tracks sets its least height.
set strip_utilization 0.5
set row_height 0.27
set x_grid 0.432
set channel 4.32
set rows_width [expr {4 * $slice_width + 3 * $channel}]

set beat_nets {}
dict for {index inst} $slices {
  foreach iterm [$inst getITerms] {
    if {[regexp {^in_(data|lane)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend beat_nets [[$iterm getNet] getName]
    }
  }
}
set beat_bits [llength [lsort -unique $beat_nets]]
set tracks_per_um [expr {0.5 * (1 / 0.048 + 1 / 0.064)}]

proc strip_height {area width utilization least} {
  set height [expr {max($least, $area / $width / $utilization)}]
  return [expr {ceil($height / 0.54) * 0.54}]
}
set north_height [strip_height [expr {$flop_area(north) * $logic_factor}] $rows_width $strip_utilization 4.32]
set south_height [strip_height [expr {$flop_area(south) * $logic_factor}] $rows_width $strip_utilization 4.32]
set spine_height [strip_height [expr {$flop_area(spine) * $logic_factor}] $rows_width $strip_utilization \
  [expr {$beat_bits / $tracks_per_um}]]
set core_height [expr {$south_height + 2 * $slice_height + $spine_height + $north_height}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set west_width [expr {max(10.8, $flop_area(west) * $logic_factor / $core_height / $strip_utilization)}]
set west_width [expr {ceil($west_width / $x_grid) * $x_grid}]
set core_width [expr {ceil(($west_width + $channel + $rows_width) / $x_grid) * $x_grid}]

# OUTLINE AT RTL FREEZE
# The outline was fixed at RTL freeze from the sizes above, at 490.752 x 275.400 um. Later RTL keeps it: the
# north strip takes the height that the others leave, and the stage stops if the strips need more than the
# outline gives or the north strip would hold its cells above north_limit. The logic is shared out in
# proportion to the flops, so a change elsewhere moves the north strip's estimate by a few um2.
set frozen_die {490.752 275.400}
set north_limit 0.55
set margin_x 0.432
set margin_y 0.54
set die_width [lindex $frozen_die 0]
set die_height [lindex $frozen_die 1]
set needed_width $core_width
set needed_height $core_height
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set north_height [expr {$core_height - $south_height - 2 * $slice_height - $spine_height}]
set north_use [expr {$flop_area(north) * $logic_factor / $rows_width / $north_height}]
if {$needed_width > $core_width + 0.001 || $north_use > $north_limit} {
  utl::error FLW 10 [format "the frozen outline %.3f x %.3f um cannot hold the strips: width %.3f um needed,\
 north strip at %.0f%%" $die_width $die_height [expr {$needed_width + 2 * $margin_x}] [expr {100 * $north_use}]]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set outline_report [format "slice %.3f x %.3f um, channels %.2f um\n" $slice_width $slice_height $channel]
append outline_report [format "cells %.1f um2, flops %.1f um2\n" $cell_area $all_flop_area]
append outline_report [format "by region: north %.1f, spine %.1f, south %.1f, west %.1f um2, at %.0f%%\n" \
  [expr {$flop_area(north) * $logic_factor}] [expr {$flop_area(spine) * $logic_factor}] \
  [expr {$flop_area(south) * $logic_factor}] [expr {$flop_area(west) * $logic_factor}] [expr {100 * $strip_utilization}]]
append outline_report [format "beat bus %d bits, so the spine needs at least %.1f um\n" $beat_bits [expr {$beat_bits / $tracks_per_um}]]
append outline_report [format "north %.2f um, spine %.2f um, south %.2f um, west %.2f um\n" \
  $north_height $spine_height $south_height $west_width]
append outline_report [format "strips need %.3f x %.3f um of core, north strip at %.0f%% in the frozen outline\n" \
  $needed_width $needed_height [expr {100 * $north_use}]]
append outline_report [format "core %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f\n" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
puts $outline_report

# TRACKS
# Every third M7 track (offset 0.016 um, pitch 0.064 um, the third of each three) is reserved for chip-level
# buses. A routing obstruction 4 nm wide runs along each of them over the whole die, so the global router
# takes exactly those tracks out of M7's capacity and the detailed router keeps every M7 shape off them, in
# either direction. The track pattern itself stays whole, because the global router reads only the first
# pattern of a layer. The obstruction is kept that thin because a wire-wide one breaks the end-of-line
# spacing of every landing and line end on the tracks beside it (pdngen then refused every via stack).
source $platform_dir/openRoad/make_tracks.tcl
set m7 [[ord::get_db_tech] findLayer M7]
set reserved_x 0.144
set die_top [ord::microns_to_dbu $die_height]
while {$reserved_x < $die_width} {
  set center [ord::microns_to_dbu $reserved_x]
  odb::dbObstruction_create $block $m7 [expr {$center - 2}] 0 [expr {$center + 2}] $die_top
  set reserved_x [expr {$reserved_x + 0.192}]
}

# SLICE PLACEMENT
# Slices 0 to 3 form the lower row, mirrored (MX) so that their pin edges face up to the spine, and slices 4
# to 7 the upper row (R0), facing down.
set columns_x [expr {$margin_x + $west_width + $channel}]
set lower_y [expr {$margin_y + $south_height}]
set upper_y [expr {$lower_y + $slice_height + $spine_height}]
dict for {index inst} $slices {
  set x [expr {$columns_x + ($index % 4) * ($slice_width + $channel)}]
  set x [expr {round($x / $x_grid) * $x_grid}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}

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

# STREAM PORT WINDOW
# The stream pins and their port registers share one window at the middle of the south edge, under the
# centre channel, so that the registers' clock branch stays short and their 256 outputs rise straight to the
# beat buffer in the spine. The window holds the registers at the strip's utilization, and it is at least twice
# as wide as the stream's wires need on M7 over the slice row, where the global router counts m7_share of the
# tracks (its derated M7 resources, after the reserved tracks, the power stacks and the route stage's adjustment).
# A window of 58 um, twice the wires' need at two tracks in three, left 23,000 overflow over the slices there.
set rows_left [expr {$columns_x}]
set rows_right [expr {$columns_x + $rows_width}]
set stream_bits [llength [get_ports strm_*]]
set m7_share 0.27
set stream_width [expr {max($flop_area(south) * $logic_factor / $south_height / $strip_utilization,
                            2 * $stream_bits * 0.064 / $m7_share)}]
set stream_width [expr {ceil($stream_width / $x_grid) * $x_grid}]
set stream_left [expr {round((($rows_left + $rows_right) - $stream_width) / 2 / $x_grid) * $x_grid}]
set stream_right [expr {$stream_left + $stream_width}]

# KEEP-OUTS AND TAPS
# Half a channel on each side of a slice keeps the channels free of rows.
set halo_x [expr {$channel / 2}]
set halo_y 1.08
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# The stream enters on the south edge and the pixels leave on the north edge, both across the slice rows.
# Everything else is on the west edge, with clk_core level with the spine, where its trunk runs. pix_ready
# reaches the read side of every lane's pixel FIFO along the whole north strip, so it enters at the strip's
# centre to halve its longest run.
set_routing_layers -signal M2-M7 -clock M2-M7
set clock_y [expr {round(($lower_y + $slice_height + $spine_height / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk_core -layer M4 -location [list 0 $clock_y] -pin_size {0.192 0.024} -force_to_die_boundary
set ready_x [expr {round((($rows_left + $rows_right) / 2 - 0.012) / 0.048) * 0.048 + 0.012}]

# STREAM PORT REGION
# The stream port's cells are held in the south strip by an exclusive region over the whole strip, which keeps
# every other cell out of it, and their pins hold them at the window. An inclusive region over the window alone
# let registers that stand between the stream port and the spine (beat buffer entries and their input logic)
# settle along the rest of the strip and fill its few horizontal tracks: 129 entries at x 44 to 126 um on the
# third build's tree, and 77,600 global-route overflow at the window's west end. Placement blockages over the
# rest of the strip cannot serve, since the global placer counts every blockage as fixed area of the region
# (1,536 um2 in 532 um2) and then diverges (GPL-0305), and rows cut there do not stop it either.
set strip_left [expr {$margin_x + $west_width}]
set stream_region [odb::dbRegion_create $block stream_port]
$stream_region setRegionType EXCLUSIVE
odb::dbBox_create $stream_region [ord::microns_to_dbu $strip_left] [ord::microns_to_dbu $margin_y] \
  [ord::microns_to_dbu $rows_right] [ord::microns_to_dbu $lower_y]
set stream_group [odb::dbGroup_create $stream_region stream_port]
odb::dbDoubleProperty_create $block dcmp_stream_left $stream_left
odb::dbDoubleProperty_create $block dcmp_stream_right $stream_right

place_pin -pin_name pix_ready -layer M5 -location [list $ready_x $die_height] -pin_size {0.024 0.192} \
  -force_to_die_boundary
set_io_pin_constraint -region bottom:$stream_left-$stream_right -pin_names [get_ports strm_*]
set_io_pin_constraint -region top:$rows_left-$rows_right -pin_names [get_ports pix_*]
set west_ports {}
foreach port [get_ports *] {
  if {![string match strm_* [get_name $port]] && ![string match pix_* [get_name $port]]} {
    lappend west_ports $port
  }
}
set_io_pin_constraint -region left:* -pin_names $west_ports
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
if {[file exists flow/scan_swap.tcl]} {
  source flow/scan_swap.tcl
}

# The scan swap makes new instances of the flops, so the stream port's cells join the region's group after it.
# The logic that feeds them keeps no name of theirs: a cell joins when every load of its outputs is a member
# already, three levels deep. That takes in the port registers' input multiplexers, which otherwise stood along
# the strip up to 180 um west of their registers.
set stream_members {}
foreach inst [$block getInsts] {
  if {1 in [lmap pattern $stream_patterns {string match $pattern [$inst getName]}]} {
    dict set stream_members [$inst getName] $inst
  }
}
set named_members [dict size $stream_members]
proc feeds_only {inst members} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} continue
      if {![dict exists $members [[$load getInst] getName]]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}
for {set level 0} {$level < 3} {incr level} {
  set drivers {}
  dict for {name inst} $stream_members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set candidate [$driver getInst]
      if {[[$candidate getMaster] isBlock] || [dict exists $stream_members [$candidate getName]]} continue
      dict set drivers [$candidate getName] $candidate
    }
  }
  set added 0
  dict for {name inst} $drivers {
    if {[feeds_only $inst $stream_members]} {
      dict set stream_members $name $inst
      incr added
    }
  }
  if {!$added} break
}
dict for {name inst} $stream_members {
  $stream_group addInst $inst
}
set stream_cells [dict size $stream_members]
if {$named_members < $stream_bits} {
  utl::error FLW 9 "only $named_members instances match $stream_patterns for the stream port region"
}
utl::info FLW 41 "stream port region: $named_members cells by name, [expr {$stream_cells - $named_members}] that feed only them"
append outline_report [format "stream window %.3f to %.3f um (%.2f um) with %d cells\n" $stream_left \
  $stream_right $stream_width $stream_cells]

# FLOW RECORD
# The floorplan check reads the halo from the database.
odb::dbDoubleProperty_create $block dcmp_macro_halo [expr {min($halo_x, $halo_y)}]

# REPORTS
set report [open $build_dir/reports/floorplan.rpt w]
puts $report $outline_report
close $report
report_design_area
write_db $build_dir/floorplan.odb

# The picture is drawn without a display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 $build_dir/reports/floorplan.png
