source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
set slice_dir [file join [file dirname $build_dir] slice]

# DESIGN
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $libs($corner) [list $slice_dir/dcmp_slice_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}
set source [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "cts"}]
read_db $build_dir/$source.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CONSTRAINTS
set ::clock_tree_built 1
tee -variable sdc_messages {read_sdc constraints/dcmp_func.sdc}
if {[regexp {STA-\d+\].*(not found|not allowed)} $sdc_messages]} {
  utl::error FLW 1 "constraints/dcmp_func.sdc names objects that do not exist"
}

# ESTIMATES
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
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
# route around them. The cells on clock nets are fixed in place and the flops barred from resizing until the
# repair is done, since the incremental global router would tear up the wires of a net whose pins move. The
# resizer skips clock nets itself.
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
  set channel [open $report a]
  puts $channel "clock nets routed: [llength $clock_wires], cells fixed for the repair: [llength $clock_cells]"
  close $channel
}

# GLOBAL ROUTING RESOURCES
# Signals use M2 to M7, and M8 and M9 carry power only. Two rules of the global router would take away M7 over
# the slices, where the stream and pixel buses cross the slice rows:
# - A macro obstructed up to the layer below the top routing layer has the top layer blocked too. M8 therefore
#   stays in the router's range, with all its capacity taken away.
# - A layer whose default via up is wider than 0.8 of its pitch has its capacity halved over macro obstructions
#   on the layer below. VIA78 makes M7 such a layer, though no signal goes up from M7. The router takes the first
#   via above each layer as its default unless vias carry the OR_DEFAULT property, so VIA12 to VIA67 get it
#   (they are the vias it would take anyway) and M7 has no default via up.
set_routing_layers -signal M2-M8 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
set default_vias {}
foreach name {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67} {
  lappend default_vias [odb::dbStringProperty_create [$tech findVia $name] OR_DEFAULT 1]
}

# GLOBAL ROUTE
tee -file $build_dir/reports/global_route.rpt [list global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/congestion.rpt]

# CLOCK NET CLASSES
# A leaf net clocks a register, and every other clock net is a trunk net, nets into clock gates and slice clock
# pins included. Trunk nets belong on M6 and M7 and leaf nets on M2 to M4.
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|HB)} [$master getName]]
        || ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} continue
    return 1
  }
  return 0
}

# A guide off the net's layers is pin access when it touches a pin of the net.
proc off_layers {net layers} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in $layers} continue
    set box [$guide getBox]
    set access 0
    foreach pin $pins {
      if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] && [$box yMin] <= [$pin yMax]
          && [$box yMax] >= [$pin yMin]} {
        set access 1
        break
      }
    }
    if {!$access} {
      return 1
    }
  }
  return 0
}

proc clock_nets {kind} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} continue
    if {[is_leaf $net] == ($kind eq "leaf")} {
      lappend nets $net
    }
  }
  return $nets
}

proc nets_off {kind layers} {
  return [lmap net [clock_nets $kind] {expr {[off_layers $net $layers] ? $net : [continue]}}]
}

# The port budgets count from the register nearest the mean clock arrival, and the global route's estimates move
# the arrivals, so the constraints are read again.
estimate_parasitics -global_routing
read_sdc constraints/dcmp_func.sdc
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

# Long nets get their slew and load repaired on the routed estimates first, with the test inputs' case analysis
# lifted as at placement.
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
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_design
dict for {name value} $held_inputs {
  set_case_analysis $value [get_ports $name]
}
repair_timing -setup -verbose
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -verbose
set_dont_use $delay_cells
global_route -start_incremental

# Plain legalization turns every mirrored cell back to its row's orientation, and their pins would no longer
# stand where the clock-routing stage kept their access free. Below routed clock nets every cell that the repair
# left unchanged is locked, so that only new and resized cells move. Incremental legalization, tried before, ignored
# the padding of the cells beside a new one and left delay cell hold9441 against a padded neighbour (DPL-0011 at
# the check below, on the build of the leaf-net tree).
set locked {}
if {[llength $clock_wires]} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set channel [open $report a]
puts $channel "cells locked for legalization: [llength $locked]"
close $channel

# Incremental legalization leaves a new cell that needs no move in the resizer's R0, also on a flipped row, where
# its rails face the wrong way. A route from the clock-routing stage's database left three delay cells so. Each
# such cell is mirrored to fit its row in place, as in the slice's route stage.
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
report_corners $report "repaired"

# CLOCK LAYER COUNT
# The router keeps its clock layers for nets that clock nothing, so it routes nets into clock gates and slice clock
# pins as leaves, and its incremental mode keeps a net's old layers. The nets whose guides leave their layers are
# counted here. A pass of their own on M6 and M7 alone fixed the guides but left detailed routing stuck on M6 and
# M7 spacing, so it is not made.
set channel [open $report a]
puts $channel [format "clock layers: %d trunk nets off M6 and M7, %d leaf nets off M2 to M4" \
  [llength [nets_off trunk {M6 M7}]] [llength [nets_off leaf {M2 M3 M4}]]]
close $channel

# The properties were for the global router alone and leave the database with it.
foreach property $default_vias {
  odb::dbProperty_destroy $property
}

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M6-M7
# The fourth build reached one violation in the router's 7th iteration and then spent over an hour of later
# iterations on it, the last ones on one thread, so the router stops after its 12th and the ECO's router, which
# checks the whole block again, takes what is left.
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1 -droute_end_iter 12
set violations [detailed_route_num_drvs]
set clock_wires_after [wire_count $clock_wires]
set channel [open $report a]
puts $channel "detailed route: $violations violations"
if {[llength $clock_wires]} {
  puts $channel "clock wires before global routing: $clock_wires_before"
  puts $channel "clock wires after detailed routing: $clock_wires_after"
}
close $channel
write_db $build_dir/route.odb

# TIMING AFTER ROUTING
# The timer keeps the global route's estimates until the extracted parasitics are read back from the SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/route.spef
}
read_sdc constraints/dcmp_func.sdc
report_corners $report "detailed route"
tee -file $report -append {report_design_area}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -digits 1}
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 900 $build_dir/reports/route.png

if {$clock_wires_after ne $clock_wires_before} {
  utl::error FLW 41 "the routers changed clock wires, see $report"
}
