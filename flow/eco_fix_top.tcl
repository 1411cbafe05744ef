source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
set slice_dir [file join [file dirname $build_dir] slice]
set report $build_dir/reports/eco_fix.rpt

# PASSES
# The first pass takes the ECO's routed database, repairs hold, then slew, and routes. Its slew repair buffers nets
# on hold paths (on the clock-routing build, make signoff at commit 5307e95, two buffers on the net of an hclk
# delay cell took 22 ps off u_cfg_bridge.down_history[0]_reg/SI, -3.6 ps at FF after routing), and nothing timed
# hold after it. The second pass therefore takes the first pass's routed database and extraction and repairs hold
# alone, in the same sessions, one mode and one corner each; where nothing is below the margin it keeps the first
# pass's database as it is.
set pass [expr {[info exists ::env(FIX_PASS)] ? $::env(FIX_PASS) : 1}]
if {$pass == 1} {
  set input eco
  set output eco_fix_pass1
  set tag ""
} else {
  set input eco_fix_pass1
  set output eco_fix
  set tag _pass2
}

# HOLD SESSIONS
# One mode and one corner a session, on the ECO's routed database and its extraction. Each list starts with the
# register that the mode's clk_core port budgets count from, and its early clock arrival.
set margin 2.0
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set midway [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $midway clk_core]} {
    return {}
  }
  set early [dict filter [::clock_arrival::edges $vertex rise min] script {key time} {expr {[lindex $key 0] eq "clk_core"}}]
  return [list [sta::time_sta_ui [lindex [dict values [dict get $midway clk_core]] 0]] \
    [sta::time_sta_ui [tcl::mathfunc::min {*}[dict values $early]]]]
}

proc write_hold_list {file paths reference early {port_offset 0.0}} {
  set channel [open $file w]
  puts $channel [list reference [get_full_name $reference] $early [expr {$early - $port_offset}]]
  foreach path_end $paths {
    set slack [sta::time_sta_ui [$path_end slack]]
    set clock [get_property $path_end startpoint_clock]
    if {$clock ne "" && $clock ne "NULL" && [get_full_name $clock] eq "clk_core"} {
      set slack [expr {$slack - $port_offset}]
    }
    if {$slack > $::margin} continue
    puts $channel [list [get_full_name [[$path_end vertex] pin]] $slack]
  }
  puts $channel end
  close $channel
}

if {[info exists ::env(FIX_HOLD)]} {
  lassign [split $::env(FIX_HOLD) :] mode corner
  define_corners $corner
  foreach lib [concat $libs($corner) [list $slice_dir/dcmp_slice_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
  read_db $build_dir/$input.odb
  read_spef -corner $corner $build_dir/$input.spef
  set ::clock_tree_built 1
  read_sdc constraints/dcmp_$mode.sdc
  set reference [lindex [array get ::clock_arrival::chosen clk_core,*] 1]
  write_hold_list $build_dir/reports/eco_fix_hold_${mode}_$corner$tag.txt [find_timing_paths -path_delay min \
    -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] $reference \
    [lindex [clock_arrivals $reference] 1]
  exit
}

# FLAT INPUT HOLD
# The port budgets count from the register nearest the mean clock arrival of all registers in the session. With
# the slices read as netlists their registers count too, and on the build of commit 2a39cb3 that register's early
# clock arrived 7.7 ps (func) and 10.5 ps (shift) before the top's own at SS. The paths from input ports are
# therefore timed flat as well, as the flat timing check loads the design, and each keeps the lesser slack of the
# two views.
# Registers within 0.1 ps of the mean differ by up to 8 ps in early arrival at SS (4 ps at FF), and the mean moved
# 0.12 ps from the ECO's database to the final one, enough to change the pick from a register at 542.8 ps to one at
# 537.6 ps. The clk_core port paths are therefore judged against the earliest early arrival among the registers
# within 0.5 ps of the reference's midway arrival.
if {[info exists ::env(FIX_FLAT)]} {
  set check_name "fix stage, flat input hold"
  source scripts/flat_design.tcl
  set registers [dict keys [lindex [::clock_arrival::measure clk_core] 1]]
  set reference [lindex [array get ::clock_arrival::chosen clk_core,*] 1]
  lassign [clock_arrivals $reference] center early
  set earliest $early
  foreach pin $registers {
    set arrivals [clock_arrivals $pin]
    if {[llength $arrivals] && abs([lindex $arrivals 0] - $center) <= 0.5} {
      set earliest [expr {min($earliest, [lindex $arrivals 1])}]
    }
  }
  set port_offset [expr {$early - $earliest}]
  write_hold_list $build_dir/reports/eco_fix_flat_${mode}_$corner$tag.txt [find_timing_paths -from [all_inputs -no_clocks] \
    -path_delay min -slack_max [expr {$margin + $port_offset}] -group_path_count 10000 -endpoint_path_count 1] \
    $reference $early $port_offset
  exit
}

# ROUTE SESSION
# The router keeps every untouched wire. A stop on a pin without an access point (DRT-1231) is handed back, and the
# main session routes again in a new session with that pin's net torn up as well.
if {[info exists ::env(FIX_ROUTE)]} {
  read_db $build_dir/[expr {[info exists ::env(FIX_ROUTE_FROM)] ? $::env(FIX_ROUTE_FROM) : "eco_fix_placed$tag"}].odb
  set block [ord::get_db_block]
  set channel [open $build_dir/eco_fix_nets.txt]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $channel
  set_routing_layers -signal M2-M7 -clock M6-M7
  if {[catch {tee -variable route_messages "detailed_route -output_drc $build_dir/reports/eco_fix_drc$tag.rpt \
        -verbose 1 -droute_end_iter 8"} message]} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_messages -> pin_name]} {
      error $message
    }
    set inst [$block findInst [file dirname $pin_name]]
    set iterm [$inst findITerm [file tail $pin_name]]
    set channel [open $build_dir/eco_fix_stop.txt w]
    puts $channel [list $pin_name [[$iterm getNet] getName]]
    close $channel
    exit
  }
  # UNROUTED NETS
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lappend unrouted [$net getName]
  }
  if {[llength $unrouted]} {
    utl::error FLW 62 "[llength $unrouted] nets have no wire after the fix's detailed route, e.g. [lrange $unrouted 0 4]"
  }
  set channel [open $build_dir/eco_fix_result.txt w]
  puts $channel [detailed_route_num_drvs]
  close $channel
  write_db $build_dir/$output.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$output.spef
  exit
}

# MARKERS AGAINST FIXED WIRES
# The router's count leaves out markers between the nets it routes and the FIXED clock wires: on the build of
# commit 75b1e76 the ECO's router and this stage's both counted 0 violations, and sign-off's routing and DRC checks
# found one M3 corner-to-corner marker between a via of net6732 and a leaf clock wire. The router's own check
# (drt::check_drc) finds it on the written database in a session of its own, among 144 markers there, most of them
# on one net alone, which sign-off did not report and which this stage leaves alone. Run in the route session on
# the database in memory right after the detailed route, the same check did not find it (commit c7929ed, the
# second part of runs/clean_build.rst). This session checks the routed database and lists each signal net in a
# marker with a clock net; the main session routes them again from the routed database and checks again, three
# times at most, and reports what is left.
if {[info exists ::env(FIX_CHECK)]} {
  read_db $build_dir/$output.odb
  set block [ord::get_db_block]
  set check_report $build_dir/reports/eco_fix_check${tag}_$::env(FIX_CHECK).rpt
  drt::check_drc -output_file $check_report -marker_name eco_fix_check
  set channel [open $check_report]
  set text [read $channel]
  close $channel
  set markers [regexp -all -inline {srcs: [^\n]*} $text]
  if {[llength $markers] != [regexp -all {violation type:} $text]} {
    utl::error FLW 118 "$check_report has markers without their sources"
  }
  set torn {}
  set against_clock 0
  foreach sources $markers {
    set signal {}
    set clock 0
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 116 "a marker in $check_report names net $name, which the database does not hold"
      }
      if {[$net getSigType] eq "SIGNAL"} {
        lappend signal $name
      } elseif {[$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock && [llength $signal]} {
      incr against_clock
      foreach name $signal {
        dict set torn $name 1
      }
    }
  }
  set channel [open $build_dir/eco_fix_check.txt w]
  puts $channel [list [llength $markers] $against_clock [dict keys $torn]]
  close $channel
  exit
}

# TIMING AFTER THE FIX
if {[info exists ::env(FIX_REPORT)]} {
  set corner $::env(FIX_REPORT)
  define_corners $corner
  foreach lib [concat $libs($corner) [list $slice_dir/dcmp_slice_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
  read_db $build_dir/$output.odb
  read_spef -corner $corner $build_dir/$output.spef
  set ::clock_tree_built 1
  read_sdc constraints/dcmp_func.sdc
  set scene [sta::find_scene $corner]
  set channel [open $report a]
  puts $channel [format "%-14s %s  setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f ps" "pass $pass fixed" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  close $channel
  if {$pass == 2} {
    tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}
    tee -file $report -append -quiet {report_checks -path_delay min_max -group_path_count 3 -digits 1}
  }
  exit
}

# DESIGN
define_corners SS
foreach lib [concat $libs(SS) [list $slice_dir/dcmp_slice_SS.lib]] {
  read_liberty -corner SS $lib
}
read_db $build_dir/$input.odb
set block [ord::get_db_block]
write_verilog $build_dir/eco_fix_flat$tag.v
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
estimate_parasitics -placement
read_spef -corner SS $build_dir/$input.spef
set ::clock_tree_built 1
read_sdc constraints/dcmp_func.sdc
set_dont_use $dont_use

proc report_ss {report stage} {
  set channel [open $report a]
  puts $channel [format "%-20s SS  setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f ps" "pass $::pass $stage" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $channel
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}

if {$pass == 1} {
  file delete $report
}
report_ss $report "routed"
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# SETUP
# A delay cell of the ECO that drives an endpoint short of setup comes out again. The stream port registers' cells
# stand up to 10 um from their D pins in the full south strip and take twice their delay in the ECO's table.
# The second pass leaves setup as the first pass left it.
if {$pass == 1} {
  set removed {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [[$path_end vertex] pin]
    if {[$pin is_top_level_port]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    if {[string match eco_hold_* [get_full_name $cell]]} {
      lappend removed [get_full_name $cell]
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  set channel [open $report a]
  puts $channel "delay cells taken out: [llength $removed] ([join $removed {, }])"
  close $channel
  report_ss $report "cells out"
}

# INCREMENTAL GLOBAL ROUTE
# The route stage's resources, as in the ECO. The incremental router learns only of nets that change after it
# starts. Started after every change, it left all 55 new nets of the delay and slew cells without guides, and
# the detailed router left them without wires. Started before the removal of delay cells, it stopped there on
# GRT-0703, so it starts after the removal, and each net that the removal changed is disconnected from one pin
# and connected again to mark it for routing.
set_routing_layers -signal M2-M8 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
set default_vias {}
foreach name {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67} {
  lappend default_vias [odb::dbStringProperty_create [[ord::get_db_tech] findVia $name] OR_DEFAULT 1]
}
global_route -start_incremental
foreach net [$block getNets] {
  if {[$net isSpecial] || ![dict exists $pins_before [$net getName]]} continue
  if {[dict get $pins_before [$net getName]] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
  }
}

# HOLD
# Each endpoint below the margin in func or shift, at FF or at SS, gets HB1 cells, one for each 18 ps short at FF
# or 25 ps short at SS, where setup at SS has 60 ps a cell and 20 ps more. An HB1 that legalization puts 10 um away
# takes 60 to 73 ps at SS. Where that setup is missing and one cell would do, a BUFx2 goes in if setup has 40 ps.
# It gives about the same 14 ps at FF and 25 ps at SS on a short wire (Liberty, 4 fF), but its drive keeps a 10 um
# wire to a few ps more.
proc read_hold_list {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines 0 0] ne "reference" || [lindex $lines end] ne "end"} {
    utl::error FLW 60 "$file is not a complete hold list"
  }
  return [lrange $lines 0 end-1]
}

set flat_sessions {}
foreach mode {func shift} {
  foreach corner {FF SS} {
    lappend flat_sessions $mode:$corner [open |[list env FIX_FLAT=1 MODE=$mode CORNER=$corner \
      TOP_NETLIST=$build_dir/eco_fix_flat$tag.v TOP_SPEF=$build_dir/$input.spef SLICE_NETLIST=$slice_dir/final.v \
      SLICE_SPEF=$slice_dir/final.spef sta -no_init -no_splash -threads 1 -exit [info script] \
      >& $build_dir/reports/eco_fix_flat_${mode}_$corner$tag.log] w]
  }
}
dict for {session pipe} $flat_sessions {
  if {[catch {close $pipe}]} {
    utl::error FLW 63 "the flat session of $session failed, see reports/eco_fix_flat_[string map {: _} $session]$tag.log"
  }
}

set hold_slack {}
set channel [open $report a]
foreach mode {func shift} {
  foreach corner {FF SS} {
    exec env FIX_HOLD=$mode:$corner openroad -exit -no_init -threads [ord::thread_count] [info script] \
      >@ stdout 2>@ stderr
    set references {}
    foreach view {hold flat} {
      set lines [read_hold_list $build_dir/reports/eco_fix_${view}_${mode}_$corner$tag.txt]
      lappend references {*}[lrange [lindex $lines 0] 1 3]
      foreach line [lrange $lines 1 end] {
        lassign $line name slack
        if {![dict exists $hold_slack $name $corner] || $slack < [dict get $hold_slack $name $corner]} {
          dict set hold_slack $name $corner $slack
        }
      }
    }
    lassign $references top_pin top_early - flat_pin flat_early flat_earliest
    puts $channel [format "port reference %s %s: %s at %.1f ps, flat %s at %.1f ps (%+.1f ps), judged at %.1f ps" \
      $mode $corner $top_pin $top_early $flat_pin $flat_early [expr {$flat_early - $top_early}] $flat_earliest]
  }
}
close $channel

set cell_delay {FF 18.0 SS 25.0}
set index 0
set strong 0
set added {}
set left {}
dict for {name slacks} $hold_slack {
  set pin [sta::find_pin $name]
  set count 0
  set figures {}
  dict for {corner slack} $slacks {
    set count [expr {max($count, int(ceil(($margin - $slack) / [dict get $cell_delay $corner])))}]
    lappend figures [format "%s %.1f ps" $corner $slack]
  }
  set figures [join $figures ", "]
  if {$pin eq "NULL" || [$pin is_top_level_port] || $count > 3} {
    lappend left "$name $figures"
    continue
  }
  set setup_slack [get_property $pin slack_max]
  if {[string is double -strict $setup_slack] && $setup_slack < 60.0 * $count + 20.0} {
    if {$count == 1 && $setup_slack >= 40.0} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name eco_fix${tag}_hold_$index \
        -net_name eco_fix${tag}_hold_net_$index
      incr index
      incr strong
      lappend added "$name $figures, 1 BUFx2"
      continue
    }
    lappend left "$name $figures"
    continue
  }
  for {set cell 0} {$cell < $count} {incr cell} {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] -buffer_name eco_fix${tag}_hold_$index \
      -net_name eco_fix${tag}_hold_net_$index
    incr index
  }
  lappend added "$name $figures, $count HB1"
}
set channel [open $report a]
puts $channel "pass $pass: hold endpoints below $margin ps at FF or SS: [dict size $hold_slack], delay cells added: $index ($strong of them BUFx2)"
foreach line $added {
  puts $channel "  $line"
}
foreach line $left {
  puts $channel "left without a delay cell: $line"
}
close $channel
report_ss $report "hold repaired"

# A second pass with nothing below the margin keeps the first pass's routed database.
if {$pass == 2 && $index == 0} {
  file copy -force $build_dir/$input.odb $build_dir/$output.odb
  file copy -force $build_dir/$input.spef $build_dir/$output.spef
  set channel [open $report a]
  puts $channel "pass 2: no delay cells, the first pass's database is kept"
  close $channel
  foreach corner {SS FF} {
    exec env FIX_REPORT=$corner openroad -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
  }
  exit
}

# The second pass repairs hold alone.
if {$pass == 1} {
  # SLEW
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
  # The hold cells stay as they are. On the clock-routing build the repair resized the delay cell of an hclk hold
  # path (HB4xp67 to BUFx2) after the hold repair above, which left it -47.9 ps at FF, and nothing times FF after it.
  set hold_cells [get_cells -quiet -filter "ref_name =~ HB*xp67*"]
  foreach cell [get_cells -quiet *hold*] {
    lappend hold_cells $cell
  }
  set_dont_touch $hold_cells
  repair_design -slew_margin 10 -cap_margin 10
  unset_dont_touch $hold_cells
  dict for {name value} $held_inputs {
    set_case_analysis $value [get_ports $name]
  }
  report_ss $report "slew repaired"

  # ROUTED SLEW
  # repair_design finds a pin over the limit in the routed parasitics but places its buffers by a Steiner estimate
  # at the platform's signal wire RC (32 ohm/um). The slices' configuration read data nets run 110 to 130 um along
  # the spine on M2 and M3 (36 fF and 124 ps of wire, routed), so their register D pins read 330 to 374 ps at SS
  # while the estimate stays under the limit, and repair_design leaves them unbuffered. Each input pin still over
  # slew_routed_ps at SS gets a BUFx4f halfway between its driver and its loads over the limit, one for each net.
  set slew_routed_ps 290.0
  set_max_transition $slew_routed_ps [current_design]
  tee -quiet -variable slew_report {report_check_types -max_slew -violators}
  set_max_transition 320 [current_design]
  set slew_nets {}
  set slew_left {}
  foreach line [split $slew_report \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
      lappend slew_left "$name $slew ps (not a cell input)"
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      lappend slew_left "$name $slew ps (no single cell driver)"
      continue
    }
    dict lappend slew_nets [get_full_name $driver] $name
  }
  proc iterm_xy {name} {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set slew_buffers 0
  dict for {driver loads} $slew_nets {
    lassign [iterm_xy $driver] driver_x driver_y
    set load_x 0
    set load_y 0
    foreach load $loads {
      lassign [iterm_xy $load] x y
      set load_x [expr {$load_x + $x / double([llength $loads])}]
      set load_y [expr {$load_y + $y / double([llength $loads])}]
    }
    set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $dbu}]
    if {$distance < 30.0} {
      lappend slew_left [format "%s (%.0f um from its driver %s)" [join $loads ", "] $distance $driver]
      continue
    }
    set location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $loads] -location $location \
      -buffer_name eco_fix_slew_$slew_buffers -net_name eco_fix_slew_net_$slew_buffers
    incr slew_buffers
  }
  set channel [open $report a]
  puts $channel "pins over $slew_routed_ps ps at SS after slew repair: [dict size $slew_nets] nets, buffers added: $slew_buffers"
  dict for {driver loads} $slew_nets {
    puts $channel "  $driver -> [join $loads {, }]"
  }
  foreach line $slew_left {
    puts $channel "left without a buffer: $line"
  }
  close $channel
  report_ss $report "routed slew"
}

# PLACEMENT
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

# GLOBAL ROUTE
set rewired {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rewired [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rewired [$net getName]]} continue
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
    dict set rewired [$net getName] $net
  }
}
dict for {name net} $rewired {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
foreach property $default_vias {
  odb::dbProperty_destroy $property
}
global_connect
check_placement -verbose -report_file_name $build_dir/reports/eco_fix_check_placement.rpt
write_db $build_dir/eco_fix_placed$tag.odb
set channel [open $report a]
puts $channel "pass $pass: new or resized cells: [llength $changed], nets routed again: [dict size $rewired]"
close $channel

# DETAILED ROUTE
set torn_nets {}
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set channel [open $build_dir/eco_fix_nets.txt w]
  puts $channel [join $torn_nets \n]
  close $channel
  file delete $build_dir/eco_fix_stop.txt $build_dir/eco_fix_result.txt
  exec env FIX_ROUTE=1 openroad -exit -no_init -threads [ord::thread_count] [info script] \
    > $build_dir/reports/eco_fix_route${tag}_$attempt.log 2>@ stderr
  if {![file exists $build_dir/eco_fix_stop.txt]} break
  set channel [open $build_dir/eco_fix_stop.txt]
  lassign [read $channel] pin_name net_name
  close $channel
  set channel [open $report a]
  puts $channel "pass $pass detailed route $attempt stopped on $pin_name, whose net $net_name is routed again"
  close $channel
  lappend torn_nets $net_name
}
if {![file exists $build_dir/eco_fix_result.txt]} {
  utl::error FLW 61 "the fix's detailed route stopped on a pin without an access point in every attempt"
}
set channel [open $build_dir/eco_fix_result.txt]
set violations [string trim [read $channel]]
close $channel
set channel [open $report a]
puts $channel "pass $pass detailed route: $violations violations"
close $channel
for {set check 1} {1} {incr check} {
  file delete $build_dir/eco_fix_check.txt
  exec env FIX_CHECK=$check openroad -exit -no_init -threads [ord::thread_count] [info script] \
    > $build_dir/reports/eco_fix_check${tag}_$check.log 2>@ stderr
  set channel [open $build_dir/eco_fix_check.txt]
  lassign [read $channel] marker_count against_clock names
  close $channel
  set channel [open $report a]
  puts $channel "pass $pass route check $check: $marker_count markers, $against_clock between a signal net and a clock\
    net, signal nets in them: [join $names {, }]"
  close $channel
  if {![llength $names] || $check == 4} break
  set channel [open $build_dir/eco_fix_nets.txt w]
  puts $channel [join $names \n]
  close $channel
  file delete $build_dir/eco_fix_stop.txt $build_dir/eco_fix_result.txt
  exec env FIX_ROUTE=1 FIX_ROUTE_FROM=$output openroad -exit -no_init -threads [ord::thread_count] [info script] \
    > $build_dir/reports/eco_fix_route${tag}_check$check.log 2>@ stderr
  if {[file exists $build_dir/eco_fix_stop.txt] || ![file exists $build_dir/eco_fix_result.txt]} {
    utl::error FLW 119 "the fix's detailed route after route check $check did not finish"
  }
  set channel [open $build_dir/eco_fix_result.txt]
  set violations [string trim [read $channel]]
  close $channel
  set channel [open $report a]
  puts $channel "pass $pass detailed route after route check $check: $violations violations"
  close $channel
}

foreach corner {SS FF} {
  exec env FIX_REPORT=$corner openroad -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
}
if {$pass == 1} {
  exec env FIX_PASS=2 openroad -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
}
