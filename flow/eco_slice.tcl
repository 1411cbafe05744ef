source flow/platform.tcl
set build_dir $::env(BUILD_DIR)

# PASS
# The first pass starts from the routed database, and each later pass from the ECO's own.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set source [expr {$pass == 1 ? "route" : "eco"}]

# DESIGN
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/$source.odb
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# Read in the order that sign-off reads them, so that the port budgets count from the same register.
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$source.spef
}
set ::clock_tree_built 1
read_sdc constraints/dcmp_slice_func.sdc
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
if {$pass == 1} {
  file delete $report
}
report_corners $report [expr {$pass == 1 ? "routed" : "pass $pass"}]
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -digits 1}

# HOLD BUFFERS
# Every endpoint below 8 ps of hold at either corner gets a delay cell of its own in front of it: the 6 ps that
# stay inside the slice, with 2 ps more for the ECO's own routing. The cell is chosen from its delay at FF with a
# short wire, and the endpoint must have the cell's SS delay and 20 ps more of setup slack. repair_timing is not
# used here, because on this database it timed the nets that it had changed by estimate and declared endpoints
# mended that the next extraction showed unchanged.
set margin 8.0
set delay_cells {HB1xp67_ASAP7_75t_R 11.0 25.0 HB2xp67_ASAP7_75t_R 18.0 40.0 HB3xp67_ASAP7_75t_R 25.0 55.0
  HB4xp67_ASAP7_75t_R 33.0 70.0}
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
remove_fillers
global_route -start_incremental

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

# PADDING
# Every master with five or more signal pins, scan flops included, gets one site on each side. A delay cell
# placed against a scan flop without it left the flop's SE pin without an access point for the router.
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

set added {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of the new buffers lose their old wires, and the router connects them again.
set rewired {}
foreach inst $added {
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
puts $channel "endpoints below $margin ps: [llength $endpoints], delay cells added: [llength $added], nets routed again: [dict size $rewired]"
foreach line $left {
  puts $channel "left without a delay cell: $line"
}
close $channel

# FILL AND DETAILED ROUTE
# As in the route stage, fill goes in ahead of the router.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/eco_check_placement.rpt

# An ECO's router can stop on a pin of an untouched net that has no access point left (DRT-1231). That net
# loses its wire too and the router runs again, up to three times.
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
report_corners $report [expr {$pass == 1 ? "eco" : "eco pass $pass"}]
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -digits 1}

# NEXT PASS
# A delay cell takes its endpoint's pin off the launch net, so the other loads of that net arrive earlier. On the
# clock-routing stage's database this took an endpoint from 9.1 ps before the ECO to 5.2 ps after it. The ECO
# therefore runs again on its own extracted database while endpoints below the margin remain, up to three passes,
# each in a session of its own like the first.
set below [llength [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]]
set channel [open $report a]
puts $channel "pass $pass: endpoints below $margin ps after extraction: $below"
close $channel
if {$below && [llength $added] && $pass < 3} {
  exec env ECO_PASS=[expr {$pass + 1}] openroad -exit -no_init -threads [ord::thread_count] [info script] \
    >@ stdout 2>@ stderr
}
