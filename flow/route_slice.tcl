source flow/platform.tcl
set build_dir $::env(BUILD_DIR)

# DESIGN
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set source [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "cts"}]
read_db $build_dir/$source.odb
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
tee -variable sdc_messages {read_sdc constraints/dcmp_slice_func.sdc}
if {[regexp {STA-\d+\].*(not found|not allowed)} $sdc_messages]} {
  utl::error FLW 1 "constraints/dcmp_slice_func.sdc names objects that do not exist"
}

# ESTIMATES
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# TIMING BY CORNER
proc report_corners {report stage} {
  set channel [open $report a]
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts $channel [format "%-14s %s  setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $channel
}

set report $build_dir/reports/route.rpt
file delete $report

# CLOCK WIRES
# From the clock-routing stage the clock nets arrive routed, as the only nets with wires, and both routers
# route around them. A clock cell that moved or changed size would make the incremental global router tear up
# the wires of its nets, so the cells on clock nets are fixed in place until the repair is done, and the flops
# are kept from resizing by a bar on every flop cell for that time. The resizer skips clock nets itself. Setting
# the flops untouchable instead stops the hold repair, which cannot then put a buffer in front of a flop's SI
# pin (RSZ-3009).
proc wire_count {nets} {
  set counts {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      dict incr counts unrouted
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
        set layer [[$decoder getLayer] getName]
        set previous ""
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne "" && $point ne $previous} {
          dict incr counts $layer
        }
        set previous $point
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        dict incr counts via
      }
    }
  }
  return [lsort -stride 2 -index 0 $counts]
}

set clock_wires {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  lappend clock_wires $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isFixed]} {
      dict set clock_cells $inst 1
    }
  }
}
set clock_cells [dict keys $clock_cells]
set clock_wires_before [wire_count $clock_wires]
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}
set flop_cells [get_lib_cells {*/DFF* */SDF*}]
if {[llength $clock_wires]} {
  set_dont_use $flop_cells
}
set channel [open $report a]
puts $channel "clock nets routed: [llength $clock_wires], cells fixed for the repair: [llength $clock_cells]"
close $channel

# GLOBAL ROUTE
# Signals use M2 to M6. A trunk net without wires, which the global router tells from leaf nets, would stay on
# M5 and M6.
set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2-M6 0.25
tee -file $build_dir/reports/global_route.rpt "global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/congestion.rpt"

estimate_parasitics -global_routing
report_corners $report "global route"

# REPAIR AT GLOBAL ROUTE
# The resizer reroutes the nets that it changes, and legalization then moves only the new and resized cells.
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

# One routed run left a net of 89 loads at 319 ps of slew at SS, against Liberty's 320, so slew and capacitance
# are repaired on the global-route estimate with 10% in hand.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -verbose
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 6 -verbose
set_dont_use $delay_cells
global_route -start_incremental

# Plain legalization turns every mirrored cell back to its row's orientation (9,448 cells on the clock-routing
# stage's database), and their pins would no longer stand where that stage kept their access free. Below routed
# clock nets only the new cells are placed.
detailed_placement {*}[expr {[llength $clock_wires] ? "-incremental" : ""}]

# Incremental legalization leaves a new cell that needs no move in the resizer's R0, also on a flipped row, where
# its rails face the wrong way. On the clock-routing stage's database five delay cells stood so, and sign-off
# found their supply pins cut off and VDD shorted to VSS. Each such cell is mirrored to fit its row in place.
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set turned 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  if {![dict exists $row_orients $y]} continue
  set orient [$inst getOrient]
  if {[dict get $row_orients $y] eq "R0" ? $orient in {R0 MY} : $orient in {MX R180}} continue
  $inst setOrient [dict get {R0 MX MX R0 MY R180 R180 MY} $orient]
  $inst setLocation $x $y
  incr turned
}
set channel [open $report a]
puts $channel "cells mirrored to fit their rows: $turned"
close $channel
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
check_placement -verbose -report_file_name $build_dir/reports/route_check_placement.rpt
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
if {[llength $clock_wires]} {
  unset_dont_use $flop_cells
  set_dont_use $dont_use
}
estimate_parasitics -global_routing
report_corners $report "repaired"
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1}

# LEAF NETS ON M2 TO M4
# The global router keeps only trunk nets on the clock layers and routes leaf nets as signals, so a long leaf
# can reach M5 and M6. It also counts an SRAM clock pin as no register clock and sends the SRAM's own leaf net
# to the clock layers. Each leaf net with a guide above M4 is therefore routed again alone, with both ranges at
# M2 to M4. The other nets keep their guides.
proc leaf_nets {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[[$inst getMaster] isBlock] || ($pin ne "" && [get_property $pin is_register_clock])} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc guides_above {net level} {
  set count 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $level} {
      incr count
    }
  }
  return $count
}

set leaves [leaf_nets $block]
set rerouted {}
foreach net $leaves {
  if {[guides_above $net 4]} {
    lappend rerouted $net
    grt::add_net_to_route $net
  }
}
if {[llength $rerouted]} {
  set_routing_layers -signal M2-M4 -clock M2-M4
  global_route -congestion_iterations 50
  set_routing_layers -signal M2-M6 -clock M5-M6
}
set high 0
foreach net $leaves {
  incr high [expr {[guides_above $net 4] > 0}]
}
set channel [open $report a]
puts $channel "leaf nets: [llength $leaves], routed again on M2-M4: [llength $rerouted], still above M4: $high"
close $channel
if {$high} {
  utl::error FLW 40 "$high clock leaf nets still have guides above M4"
}

# FILL
# The decap cells carry M1 shapes, so fill goes in before detailed routing and the router sees them.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/fill_check_placement.rpt

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so there is nothing for repair_antennas to do.

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -verbose 1
set violations [detailed_route_num_drvs]
set clock_wires_after [wire_count $clock_wires]
set channel [open $report a]
puts $channel "detailed route: $violations violations"
puts $channel "clock wires before global routing: $clock_wires_before"
puts $channel "clock wires after detailed routing: $clock_wires_after"
close $channel
write_db $build_dir/route.odb

# TIMING AFTER ROUTING
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/route.spef
}
report_corners $report "detailed route"
tee -file $report -append {report_design_area}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -digits 1}
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 900 $build_dir/reports/route.png

if {$clock_wires_after ne $clock_wires_before} {
  utl::error FLW 41 "the routers changed clock wires, see $report"
}
