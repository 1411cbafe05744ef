source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
set slice_dir [file join [file dirname $build_dir] slice]

# DESIGN
foreach lib [concat $libs(SS) [list $slice_dir/dcmp_slice_SS.lib]] {
  read_liberty $lib
}
read_db $build_dir/global_place.odb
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

# ESTIMATES
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# PADDING
# Every master with five or more signal pins, scan flops included, gets one site on each side.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1

# PIX_READY DISTRIBUTION
# pix_ready enters at the centre of the north edge and selects the head, pointer and valid flops of all 24 pixel
# FIFOs along the north strip, about 700 loads over 480 um. Left to the resizer, its tree became a chain of long
# resistive wires that took 550 ps from the pin to the far lanes. It is built here instead, as a clock tree would be:
# a root buffer at the pin, a trunk of strong buffers along the strip east and west of it at most trunk_step apart,
# and one leaf buffer for each leaf_width of the strip, which drives the loads there.
set trunk_step 40.0
set leaf_width 16.0

proc is_plain_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# The loads that a net's buffers reach, and those buffers.
proc buffered_loads {net} {
  set loads {}
  set buffers {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set current [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_plain_buffer $inst]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

proc placed_buffer {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  set site [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x) - $site / 2}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

# The old buffers between a net and its loads go, and the loads are disconnected.
proc strip_buffers {net loads buffers} {
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $net} {
      odb::dbNet_destroy $output
    }
  }
}

# A root buffer at (pin_x, strip_y) driven by the net, trunk buffers east and west of it, and a leaf buffer for each
# leaf_width of the strip at its loads' centre, on the nearest trunk buffer. Returns the root's output net.
proc distribute {block net loads prefix pin_x strip_y} {
  global trunk_step leaf_width
  lassign [placed_buffer $block BUFx16f_ASAP7_75t_SL ${prefix}_root $pin_x $strip_y] root root_net
  [$root findITerm A] connect $net
  if {![llength $loads]} {
    return $root_net
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set width [ord::microns_to_dbu $leaf_width]
  set leaves {}
  foreach iterm $loads x $xs y $ys {
    dict lappend leaves [expr {($x - $left) / $width}] [list $iterm $x $y]
  }

  set step [ord::microns_to_dbu $trunk_step]
  set trunk [list [list $pin_x $root_net]]
  foreach {side limit} [list -1 $left 1 $right] {
    set driver $root_net
    set x $pin_x
    set index 0
    while {($side < 0 && $x - $step / 2 > $limit) || ($side > 0 && $x + $step / 2 < $limit)} {
      set x [expr {$x + $side * $step}]
      lassign [placed_buffer $block BUFx12f_ASAP7_75t_SL ${prefix}_trunk_[expr {$side < 0 ? "w" : "e"}]$index \
        $x $strip_y] buffer trunk_net
      [$buffer findITerm A] connect $driver
      lappend trunk [list $x $trunk_net]
      set driver $trunk_net
      incr index
    }
  }

  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set nearest [lindex [lsort -integer -index 0 [lmap node $trunk {list [expr {abs([lindex $node 0] - $x)}] \
      [lindex $node 1]}]] 0 1]
    lassign [placed_buffer $block BUFx6f_ASAP7_75t_SL ${prefix}_leaf_$leaf $x $y] buffer leaf_net
    [$buffer findITerm A] connect $nearest
    foreach member $members {
      [lindex $member 0] connect $leaf_net
    }
  }
  utl::info FLW 31 "$prefix: [llength $loads] loads, [expr {[llength $trunk] - 1}] trunk and [dict size $leaves] leaf buffers"
  return $root_net
}

# Synthesis may invert pix_ready once for most of its loads. Such an inverter, with more than inverted_least loads
# behind it, becomes an INVx5 beside the pin on the root's net, and its loads get a distribution of their own. In the
# build with the credit-based stream port, 528 of the loads sat behind one INVx1, and the resizer had strung six
# buffers after it (setup -11.4 ps after placement).
set inverted_least 20
set ready_net [[$block findBTerm pix_ready] getNet]
lassign [[$block findBTerm pix_ready] getFirstPinLocation] found pin_x pin_y
lassign [buffered_loads $ready_net] ready_loads ready_buffers
set ys {}
foreach iterm $ready_loads {
  lassign [$iterm getAvgXY] found x y
  lappend ys $y
}
set strip_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set inverters {}
set direct_loads {}
foreach iterm $ready_loads {
  set inst [$iterm getInst]
  if {[regexp {^INV} [[$inst getMaster] getName]]} {
    set output [[$inst findITerm Y] getNet]
    lassign [buffered_loads $output] inverted_loads inverted_buffers
    if {[llength $inverted_loads] > $inverted_least} {
      lappend inverters [list $inst $inverted_loads $inverted_buffers]
      continue
    }
  }
  lappend direct_loads $iterm
}
strip_buffers $ready_net $ready_loads $ready_buffers
set root_net [distribute $block $ready_net $direct_loads pix_ready $pin_x $strip_y]
set index 0
foreach inverter $inverters {
  lassign $inverter inst inverted_loads inverted_buffers
  set output [[$inst findITerm Y] getNet]
  strip_buffers $output $inverted_loads $inverted_buffers
  [$inst findITerm A] connect $root_net
  $inst swapMaster [[ord::get_db] findMaster INVx5_ASAP7_75t_SL]
  $inst setLocation [expr {int($pin_x)}] [expr {int($strip_y)}]
  $inst setPlacementStatus PLACED
  distribute $block $output $inverted_loads pix_ready_inverted$index $pin_x $strip_y
  incr index
}
utl::info FLW 34 "pix_ready: [llength $ready_buffers] buffers replaced, [llength $inverters] inverters with their own distribution"

# REPAIR
# repair_design and buffer_ports leave constant nets alone, and the func SDC holds the test inputs (scan_en,
# test_mode) at a constant, so their trees would stay unbuffered for shift. Their case analysis is lifted for
# this repair and set again after it.
estimate_parasitics -placement
set held_inputs {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    dict set held_inputs [get_name $port] $value
  }
}
dict for {name value} $held_inputs {
  unset_case_analysis [get_ports $name]
}
buffer_ports -inputs -outputs
repair_design
dict for {name value} $held_inputs {
  set_case_analysis $value [get_ports $name]
}
repair_tie_fanout -separation 1.08 [join $tie_high /]
repair_tie_fanout -separation 1.08 [join $tie_low /]
repair_timing -setup -verbose

# LEGALIZATION
# Global placement has held the stream port's cells in the south strip, near their pins' window. The beat buffer
# in the spine draws some of them west of the window (56 of 263 more than 5 um beyond it), which only widens the
# span of their wires across the slice row. The legalizer's own handling of a region failed on cells that repair
# put there (DPL-0017 on a buffer in the window), so the region is dropped first, and legalization then moves the
# port's cells only to the nearest free sites. The stage stops if one ends up more than stray_um outside the strip.
set stray_um 5.0
set stream_group [$block findGroup stream_port]
set stream_box [lindex [[$block findRegion stream_port] getBoundaries] 0]
set stream_cells [$stream_group getInsts]
odb::dbGroup_destroy $stream_group
odb::dbRegion_destroy [$block findRegion stream_port]

# The pixel FIFO entries that global placement left in the spine were moved up into the north strip at their own x,
# which crowds it in places, so legalization may move a cell up to 54 um (1,000 sites) along its row.
detailed_placement -max_displacement {54 27}
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/reports/check_placement.rpt
global_connect

set stray [ord::microns_to_dbu $stray_um]
set strays 0
foreach inst $stream_cells {
  lassign [$inst getLocation] x y
  if {$x < [$stream_box xMin] - $stray || $x > [$stream_box xMax] + $stray || $y > [$stream_box yMax] + $stray} {
    incr strays
  }
}
if {$strays} {
  utl::error FLW 33 "$strays of the stream port's [llength $stream_cells] cells lie more than $stray_um um outside the south strip"
}
utl::info FLW 33 "the stream port's [llength $stream_cells] cells lie in the south strip"

# MACRO AND SUPPLY CHECKS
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
set report $build_dir/reports/place.rpt
file delete $report
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {report_design_area}
tee -file $report -append -quiet {report_cell_usage}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 3 -digits 1}
write_db $build_dir/place.odb
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/reports/place.png
