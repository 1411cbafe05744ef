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
read_db $build_dir/route.odb
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# Read in the order that sign-off reads them, so that the port budgets count from the same registers. Nets that
# the ECO adds or changes are estimated until the next extraction, clock nets on M6 as in the tree stage.
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/dcmp_func.sdc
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

set report $build_dir/reports/eco.rpt
file delete $report
report_corners $report "routed"
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -violators}

# Every instance's master before the ECO, so that new and resized cells are known afterwards.
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# SLEW AND LOAD
# The routed parasitics show slews that the global route's estimates did not, on long nets along the strips. They
# are repaired with 5% in hand, with the test inputs' case analysis lifted, since sign-off judges slew in every
# mode.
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
repair_design -slew_margin 5 -cap_margin 5
dict for {name value} $held_inputs {
  set_case_analysis $value [get_ports $name]
}
report_corners $report "slew repaired"

# HOLD BUFFERS
# Every endpoint below the margin at either corner gets a delay cell of its own in front of it, chosen from the
# cell's delay at FF with a short wire, where the endpoint has the cell's SS delay and 20 ps more of setup slack.
# The margin of 5 ps covers the ECO's own routing. Ports are left to the budgets outside.
set margin 5.0
set delay_cells {HB1xp67_ASAP7_75t_R 11.0 25.0 HB2xp67_ASAP7_75t_R 18.0 40.0 HB3xp67_ASAP7_75t_R 25.0 55.0
  HB4xp67_ASAP7_75t_R 33.0 70.0}
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  lappend endpoints [list [[$path_end vertex] pin] [sta::time_sta_ui [$path_end slack]]]
}
set left {}
set index 0
foreach endpoint $endpoints {
  lassign $endpoint pin slack
  set needed [expr {$margin - $slack}]
  set chosen ""
  foreach {cell fast slow} $delay_cells {
    if {$fast >= $needed} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq "" || [$pin is_top_level_port] || [get_property $pin slack_max] < $slow + 20.0} {
    lappend left [format "%s %.1f ps" [get_full_name $pin] $slack]
    continue
  }
  insert_buffer -buffer_cell $chosen -load_pins [list $pin] -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}
set channel [open $report a]
puts $channel "hold endpoints below $margin ps: [llength $endpoints], delay cells added: $index"
foreach line $left {
  puts $channel "left without a delay cell: $line"
}
close $channel
report_corners $report "hold repaired"

# PLACEMENT
# Every master with five or more signal pins, scan flops included, gets one site on each side. Unchanged cells are
# locked, so that only new and resized cells move.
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

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of new and resized cells lose their old wires, and the router connects them again.
set rewired {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rewired [$net getName]]} continue
    dict set rewired [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
set channel [open $report a]
puts $channel "new or resized cells: [llength $changed], nets routed again: [dict size $rewired]"
close $channel

# FILL AND DETAILED ROUTE
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/eco_check_placement.rpt

# An ECO's router can stop on a pin of an untouched net that has no access point left (DRT-1231). That net loses its
# wire too and the router runs again, up to three times.
set_routing_layers -signal M2-M7 -clock M6-M7
if {[dict size $rewired]} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_messages "detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1"} \
          message]} break
    if {$attempt == 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_messages -> pin_name]} {
      error $message
    }
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set channel [open $report a]
    puts $channel "detailed route stopped on $pin_name, [$net getName] routed again"
    close $channel
  }
  set channel [open $report a]
  puts $channel "detailed route: [detailed_route_num_drvs] violations"
  close $channel
}
write_db $build_dir/eco.odb

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco.spef
}
report_corners $report "eco"
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -digits 1}
