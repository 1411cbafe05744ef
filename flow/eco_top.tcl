source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
set slice_dir [file join [file dirname $build_dir] slice]

# NET NAMES AND PARASITICS
# A SPEF reader takes NAME:N for pin N of instance NAME when such an instance exists, so a net that shares its name
# with an instance loses its parasitics (the pix_ready buffers of the place stage and their nets). A session of its
# own gives such nets a suffix, writes the database, and only then extracts it, since extraction drops the router's
# patches from the database in memory and the ECO's router would then see every net without them.
if {[info exists ::env(ECO_PREPARE)]} {
  read_db $build_dir/route.odb
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  write_db $build_dir/eco_input.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_input.spef
  set channel [open $build_dir/reports/eco.rpt w]
  puts $channel "nets renamed apart from instances: $renamed"
  close $channel
  exit
}

# ROUTE SESSION
# The router takes the placed database in a session of its own, with every signal wire destroyed and the guides
# kept. With the untouched wires kept, it stopped on DRT-1231 (a pin without an access point) at nets that the ECO
# had not touched, in the second build and twice in the fourth, the second time after the first pin's net had been
# routed again in a new session. The route stage's router was down to its last violation after the 6th iteration.
set route_iterations 8
# The clock-routing stage's wires begin with a FIXED path, and they stay. Without that the router had no guides
# for the clock nets and left 1,526 of them without wire. Leaf nets that the ECO's clock balance and slew work
# changed got their guides on M6 and M7 in the incremental route, and are routed globally again on M2 to M4.
proc fixed_wire {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      return [expr {[$decoder getWireType] eq "FIXED"}]
    }
  }
  return 0
}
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

# CHANGED TRUNK NETS
# Trunk nets that the ECO's clock work changed are routed before the signal nets, with the clock-routing stage's
# trunk rounds (flow/clock_route_top.tcl and flow/clock_route.tcl) run in a folder of their own. Routed with the
# signal nets, on the global router's clock layers alone, 11 such nets left 47 shapes on M2 to M5 in the
# clock-routing build, since nothing kept them to windows at their pins. The rounds need a database in which only
# these nets have guides, so this session destroys every wire that is not FIXED, writes the guides of every net to
# a file and clears them, and the route session puts them back.
set trunk_dir $build_dir/eco_clock
set trunk_rounds 4
proc guide_line {guide} {
  set via [$guide getViaLayer]
  set box [$guide getBox]
  return [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "-" : [$via getName]}] [$box xMin] [$box yMin] \
    [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
}
if {[info exists ::env(ECO_TRUNK)]} {
  read_db $build_dir/eco_placed.odb
  set block [ord::get_db_block]
  set destroyed 0
  set trunks 0
  set guides 0
  set channel [open $trunk_dir/guides.txt w]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL" && ![fixed_wire $net]} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL" && ![is_leaf $net]} {
      incr trunks
    }
    set lines [lmap guide [$net getGuides] {guide_line $guide}]
    if {[llength $lines]} {
      puts $channel [list [$net getName] $lines]
      incr guides [llength $lines]
    }
    $net clearGuides
  }
  close $channel
  set channel [open $trunk_dir/session.txt w]
  puts $channel [list $destroyed $trunks $guides]
  close $channel
  write_db $trunk_dir/clock_spaced.odb
  exit
}

if {[info exists ::env(ECO_ROUTE)]} {
  set unrouted 0
  set trunk_routed 0
  if {[file exists $trunk_dir/clock_leaf.odb]} {
    read_db $trunk_dir/clock_leaf.odb
    set block [ord::get_db_block]
    set channel [open $trunk_dir/session.txt]
    lassign [read $channel] unrouted trunk_routed
    close $channel
    set restored 0
    set tech [ord::get_db_tech]
    set channel [open $trunk_dir/guides.txt]
    while {[gets $channel line] >= 0} {
      lassign $line name lines
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 67 "guides kept for $name, which the clock rounds' database does not hold"
      }
      if {[$net getWire] ne "NULL"} continue
      foreach guide $lines {
        lassign $guide layer via left bottom right top congested jumper connected
        set created [odb::dbGuide_create $net [$tech findLayer $layer] \
          [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}] [odb::new_Rect $left $bottom $right $top] $congested]
        $created setIsJumper $jumper
        $created setIsConnectedToTerm $connected
        incr restored
      }
    }
    close $channel
    utl::info FLW 68 "$restored guides put back after the clock rounds"
  } else {
    read_db $build_dir/eco_placed.odb
    set block [ord::get_db_block]
  }
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[fixed_wire $net]} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  set leaves {}
  if {$kept} {
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] eq "NULL" && [is_leaf $net]} {
        lappend leaves $net
      }
    }
  }
  if {[llength $leaves]} {
    set others {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" && ![$net isSpecial]} {
        lappend others $net
      }
    }
    set guides_before [lmap net $others {llength [$net getGuides]}]
    set_routing_layers -signal M2-M4 -clock M2-M4
    foreach net $leaves {
      $net clearGuides
      grt::add_net_to_route $net
    }
    global_route -congestion_iterations 50 -verbose
    if {[lmap net $others {llength [$net getGuides]}] ne $guides_before} {
      utl::error FLW 66 "the leaf clock route changed the guides of signal nets"
    }
  }
  set channel [open $build_dir/reports/eco.rpt a]
  puts $channel "route session: $kept FIXED clock wires kept, $trunk_routed changed trunk nets among them routed in\
    the clock rounds, [llength $leaves] changed leaf clock nets routed on M2 to M4"
  close $channel
  set_routing_layers -signal M2-M7 -clock M6-M7
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1 -droute_end_iter $route_iterations
  set channel [open $build_dir/eco_route_result.txt w]
  puts $channel [list $unrouted [detailed_route_num_drvs]]
  close $channel
  write_db $build_dir/eco.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  exit
}

# CLOCK SLEW AT TT
# Sign-off holds clock pins to 60 ps of slew at TT. This session lists every register clock pin over
# clock_slew_ps at TT on the routed database, for the main session to mend.
set clock_slew_ps 57.0
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  foreach lib [concat $libs(TT) [list $slice_dir/dcmp_slice_TT.lib]] {
    read_liberty $lib
  }
  read_db $build_dir/eco_input.odb
  read_spef $build_dir/eco_input.spef
  set ::clock_tree_built 1
  read_sdc constraints/dcmp_func.sdc
  set channel [open $build_dir/reports/eco_clock_slew.txt w]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_ps} {
      puts $channel [list [get_full_name $pin] $slew]
    }
  }
  puts $channel end
  close $channel
  exit
}

if {![info exists ::env(ECO_HOLD)] && ![info exists ::env(ECO_REPORT)] && ![info exists ::env(ECO_CLOCK_SLEW)]} {
  exec env ECO_PREPARE=1 openroad -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
}

# HOLD AT FF
# Hold is judged with the fast corner alone loaded, as sign-off judges it: with both corners in one session, FF hold
# read tens of ps better than sign-off's. Scan shift is judged in a session of its own, since func holds scan_en
# low and its scan inputs go untimed there. This session reads the database that the main session wrote after its
# clock and slew repair, estimates every net and then takes the routed parasitics for the nets that have them, and
# lists each endpoint below the margin with its slack. A path that starts at a slice's output counts slice_early
# less, since the slice's Liberty view has only the late clock-to-output arc, which read up to 17.8 ps early at FF
# against flat timing of the first build (the Liberty check of make checks).
set slice_early 20.0
if {[info exists ::env(ECO_HOLD)]} {
  define_corners FF
  foreach lib [concat $libs(FF) [list $slice_dir/dcmp_slice_FF.lib]] {
    read_liberty -corner FF $lib
  }
  read_db $build_dir/eco_balanced.odb
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  read_spef -corner FF $build_dir/eco_input.spef
  set ::clock_tree_built 1
  set mode $::env(ECO_MODE)
  read_sdc constraints/dcmp_$mode.sdc
  set channel [open $build_dir/reports/eco_hold_endpoints_$mode.txt w]
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$::env(ECO_HOLD) + $slice_early}] \
      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set start [get_property $path_end startpoint]
    if {![$start is_top_level_port] && [[[$start instance] cell] name] eq "dcmp_slice"} {
      set slack [expr {$slack - $slice_early}]
    }
    if {$slack < $::env(ECO_HOLD)} {
      puts $channel [list [get_full_name [[$path_end vertex] pin]] $slack]
    }
  }
  puts $channel [list hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]] hold_tns \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $channel
  exit
}

# TIMING AFTER THE ECO
# One corner a session, on the routed database and its extracted parasitics.
if {[info exists ::env(ECO_REPORT)]} {
  set corner $::env(ECO_REPORT)
  define_corners $corner
  foreach lib [concat $libs($corner) [list $slice_dir/dcmp_slice_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
  read_db $build_dir/eco.odb
  read_spef -corner $corner $build_dir/eco.spef
  set ::clock_tree_built 1
  read_sdc constraints/dcmp_func.sdc
  set scene [sta::find_scene $corner]
  set report $build_dir/reports/eco.rpt
  set channel [open $report a]
  puts $channel [format "%-14s %s  setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f ps" eco $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  close $channel
  tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
  tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -digits 1}
  exit
}

# DESIGN
# The main session holds the slow corner alone, for the clock, slew and setup work.
define_corners SS
foreach lib [concat $libs(SS) [list $slice_dir/dcmp_slice_SS.lib]] {
  read_liberty -corner SS $lib
}
read_db $build_dir/eco_input.odb
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# Read in the order that sign-off reads them, so that the port budgets count from the same registers. Nets that
# the ECO adds or changes are estimated from placement, clock nets on M6 as in the tree stage. Without the estimate
# they had no wire at all, and the slew repair put BUFx2 cells beside the drivers of 290 um pixel port nets.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
estimate_parasitics -placement
read_spef -corner SS $build_dir/eco_input.spef
set ::clock_tree_built 1
read_sdc constraints/dcmp_func.sdc
set_dont_use $dont_use

# The resizer stops with EST-0104 (inconsistent parasitics state) when its estimator holds nets that were changed
# outside its own commands, here by replace_cell and by moving cells, and the routed nets keep their SPEF. Before
# each of the resizer's commands that follow such changes, the parasitics are therefore set up again as above: every
# net estimated from placement, then the routed nets' SPEF over them. The ECO's new nets keep their estimates.
proc refresh_parasitics {} {
  estimate_parasitics -placement
  read_spef -corner SS $::build_dir/eco_input.spef
}
# For the same reason a loop of the resizer's commands changes the database itself only after its last command: the
# nets of new clock buffers become clock nets, and moved cells take their places, once the loop is done.
proc mark_clock_nets {buffers} {
  foreach buffer $buffers {
    [[$buffer findITerm A] getNet] setSigType CLOCK
    [[$buffer findITerm Y] getNet] setSigType CLOCK
  }
}

# TIMING BY CORNER
proc report_corners {report stage} {
  set channel [open $report a]
  foreach corner {SS} {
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
report_corners $report "routed"
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -violators}

# Every instance's master and every net's pins before the ECO, so that new and resized cells, and nets whose pins
# changed, are known afterwards. The resizer also removes buffers, which joins their nets into one.
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
remove_fillers

# The incremental global route takes the route stage's resources (flow/route_top.tcl). With the defaults, M7 over the
# slices had half its capacity, and the pixel port nets that the ECO touched went round the slices on M2 and M3.
set_routing_layers -signal M2-M8 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
set default_vias {}
foreach name {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67} {
  lappend default_vias [odb::dbStringProperty_create [[ord::get_db_tech] findVia $name] OR_DEFAULT 1]
}
global_route -start_incremental

# CLOCK BALANCE
# The tree stage balances the clock on placement estimates with M6's wire, and the leaf nets are then routed on
# M2 to M4. Branches with long leaves come out late: on the first routed run the stream port's 513 registers
# behind two clock gates arrived 70 to 113 ps after the mean at SS, which breaks the port-register skew of 5% of
# the period and the 645 ps end of the insertion window. Every clock gate whose registers arrive more than
# late_ps after the mean gets a stronger gate (ICGx3), a BUFx16f driving it, and stronger buffers below it. A leaf
# net whose registers arrive below early_ps gets one delay buffer in front of them.
set late_ps 30.0
set early_ps 550.0

proc ss_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk_core SS]} {
    return ""
  }
  return [expr {1e12 * [dict get $times clk_core SS]}]
}

proc mean_ss_arrival {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  return [expr {1e12 * [dict get $means SS]}]
}

proc clock_buffers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach pin [get_pins -quiet -of_objects $current -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend found $cell
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
  return $found
}

proc gate_registers {gate} {
  set pins {}
  set queue [list [get_nets -of_objects [get_pins -of_objects $gate -filter "direction==output"]]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
  return $pins
}

proc stronger {cell} {
  set name [get_property $cell ref_name]
  foreach {pattern master} {^ICGx[12]_ ICGx3_ASAP7_75t_R ^BUFx[2-8]_ BUFx12f_ASAP7_75t_L ^BUFx12_ BUFx16f_ASAP7_75t_L
    ^BUFx12f_ BUFx16f_ASAP7_75t_L} {
    if {[regexp $pattern $name]} {
      replace_cell $cell $master
      return 1
    }
  }
  return 0
}

# The platform bars clock gates from the resizer, so ICGx3 is let in for this step alone.
unset_dont_use [get_lib_cells */ICGx3_ASAP7_75t_R]
sta::worst_slack_cmd max
set mean [mean_ss_arrival]
set channel [open $report a]
puts $channel [format "clock balance: mean register arrival %.1f ps at SS" $mean]
set strengthened 0
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set pins [gate_registers $gate]
  if {![llength $pins]} continue
  set arrivals [lsearch -all -inline -not -exact [lmap pin $pins {ss_arrival $pin}] ""]
  if {![llength $arrivals]} continue
  set group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$group - $mean <= $late_ps} continue
  set clock_net [get_nets -of_objects [get_pins -of_objects $gate -filter "name==CLK"]]
  set driver [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction==output"]]
  set cells [concat [list $gate $driver] [clock_buffers_below [get_nets -of_objects [get_pins -of_objects $gate \
    -filter "direction==output"]]]]
  foreach cell $cells {
    incr strengthened [stronger $cell]
  }
  sta::worst_slack_cmd max
  set after [lsearch -all -inline -not -exact [lmap pin $pins {ss_arrival $pin}] ""]
  puts $channel [format "  %-48s %4d registers, mean %.1f -> %.1f ps" [get_full_name $gate] [llength $pins] $group \
    [expr {[tcl::mathop::+ {*}$after] / [llength $after]}]]
}
set early_nets {}
set net_arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  set arrival [ss_arrival $pin]
  if {$arrival eq ""} continue
  set net_name [get_full_name [get_nets -of_objects $pin]]
  dict lappend net_arrivals $net_name [list $pin $arrival]
  if {$arrival < $early_ps} {
    dict set early_nets $net_name 1
  }
}
set_dont_use [get_lib_cells */ICGx3_ASAP7_75t_R]
refresh_parasitics
# The delay buffer takes every register of the net, unless one of them would then come within 35 ps of the window's
# end, and it is as strong as the net's driver where that is a buffer. Given the early registers alone, the driver
# kept the others on a lighter net, faster than before: on the build of commit 7076afa four registers of a net of 20
# ended at 542 ps, below the window of 545 ps. A BUFx4 in place of a BUFx8 driver took a 55 um leaf of 16 registers
# to 60.7 ps of clock slew at TT. Behind a clock gate, a net of more than 8 registers gets a BUFx8.
# The net is timed again after each buffer, with the estimates that the resizer leaves on the two nets it changed,
# and a net still below early_ps gets another buffer of the same cell in series, three at most, while its latest
# register stays 35 ps inside the window's end. One BUFx8 added 22.3 to 24.8 ps on the 16 delayed nets of the build
# of commit 0871037 (its SPEF before and after), and two nets that began at 514 to 522 ps ended at 539.5 to 548.3 ps.
# The estimate after one buffer read 542.7 to 544.8 ps on one of them, where the routed build read 542.5 to 545.5 ps.
# The routed nets' SPEF is read again only after the loop: it still holds the driver's whole leaf wire, which read
# 11 ps later.
set delayed 0
set delayed_nets 0
set whole_nets 0
set new_buffers {}
dict for {net_name -} $early_nets {
  set entries [dict get $net_arrivals $net_name]
  set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
  set pins {}
  if {$latest + 35.0 <= 645.0 - 35.0} {
    set pins [lmap entry $entries {lindex $entry 0}]
    incr whole_nets
  } else {
    foreach entry $entries {
      lassign $entry pin arrival
      if {$arrival < $early_ps} {
        lappend pins $pin
      }
    }
  }
  set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"]
  set cell_name [expr {[llength $pins] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  if {[llength $driver] == 1} {
    set driver_master [get_property [get_cells -of_objects $driver] ref_name]
    if {[regexp {^BUFx([0-9]+)} $driver_master -> drive] && $drive > 4} {
      set cell_name $driver_master
    }
  }
  incr delayed_nets
  sta::worst_slack_cmd max
  set before [lmap pin $pins {ss_arrival $pin}]
  set stages 0
  set now $before
  while {1} {
    lappend new_buffers [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell_name -load_pins $pins \
      -buffer_name eco_clock_delay_$delayed -net_name eco_clock_delay_net_$delayed]]
    incr delayed
    incr stages
    set last [tcl::mathfunc::max {*}$now]
    sta::worst_slack_cmd max
    set now [lmap pin $pins {ss_arrival $pin}]
    set gain [expr {[tcl::mathfunc::max {*}$now] - $last}]
    if {[tcl::mathfunc::min {*}$now] >= $early_ps || $stages == 3 \
      || [tcl::mathfunc::max {*}$now] + $gain > 645.0 - 35.0} break
  }
  puts $channel [format "  %-48s %3d registers, %.1f to %.1f -> %.1f to %.1f ps, %d delay buffers" $net_name \
    [llength $pins] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] [tcl::mathfunc::min {*}$now] \
    [tcl::mathfunc::max {*}$now] $stages]
}
mark_clock_nets $new_buffers
# A slice's registers lie slice_insertion behind its clock pin (the routed slice's mean at SS, as seen flat). A
# slice pin whose registers would arrive below early_ps + 10 ps gets BUFx4 delay buffers in front of it, one for
# each 20 ps short and three at most. In the first routed build the west column's trunk came out faster than the tree stage had
# estimated, and slices 0 and 4 reached 535 ps.
set slice_insertion 222.9 ;# as in flow/cts_top.tcl
refresh_parasitics
set slice_delays 0
set new_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [sta::find_pin "[$inst getName]/clk_core"]
  if {$pin eq "NULL"} continue
  set arrival [ss_arrival $pin]
  if {$arrival eq ""} continue
  set short [expr {$early_ps + 10.0 - ($arrival + $slice_insertion)}]
  set count [expr {$short > 0 ? min(3, int(ceil($short / 20.0))) : 0}]
  for {set index 0} {$index < $count} {incr index} {
    lappend new_buffers [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] \
      -buffer_name eco_slice_delay_$slice_delays -net_name eco_slice_delay_net_$slice_delays]]
    incr slice_delays
  }
  puts $channel [format "  %-28s flat mean %.1f ps, %d delay buffers" [$inst getName] \
    [expr {$arrival + $slice_insertion}] $count]
}
mark_clock_nets $new_buffers
sta::worst_slack_cmd max
puts $channel [format "clock balance: %d cells strengthened, %d early leaf nets delayed (%d with all their registers) by %d buffers, %d slice delay buffers, mean now %.1f ps" \
  $strengthened $delayed_nets $whole_nets $delayed $slice_delays [mean_ss_arrival]]
close $channel

# CLOCK SLEW
# A clock pin over the limit at TT sits at the far end of a long leaf (hclk leaves of 180 um, or a padding delay
# buffer 114 um from its one register). Where the pins over are all of the net's sinks and its driver is a buffer,
# the driver moves to their centre, and otherwise a BUFx8 at the centre of each 40 um cluster of them takes them over.
exec env ECO_CLOCK_SLEW=1 openroad -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
set channel [open $build_dir/reports/eco_clock_slew.txt]
set lines [split [string trim [read $channel]] \n]
close $channel
if {[lindex $lines end] ne "end"} {
  utl::error FLW 55 "the TT clock slew session left no complete list in reports/eco_clock_slew.txt"
}
set slow_pins {}
set slow_nets {}
foreach line [lrange $lines 0 end-1] {
  set pin [sta::find_pin [lindex $line 0]]
  set net [get_nets -of_objects $pin]
  dict lappend slow_pins [get_full_name $net] $pin
  dict set slow_nets [get_full_name $net] $net
}
set moved_cells {}
set clock_buffers 0
set new_buffers {}
set places {}
refresh_parasitics
set channel [open $report a]
dict for {name pins} $slow_pins {
  set net [dict get $slow_nets $name]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
  set sinks [get_pins -of_objects $net -filter "direction==input"]

  # Pins within 40 um of a cluster's first pin join it.
  set clusters {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] seed_x seed_y members
      if {abs($pin_x - $seed_x) + abs($pin_y - $seed_y) <= 40000} {
        lset clusters $index 2 [concat $members [list [list $pin $pin_x $pin_y]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list $pin_x $pin_y [list [list $pin $pin_x $pin_y]]]
    }
  }

  foreach cluster $clusters {
    set members [lindex $cluster 2]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set cluster_pins [lmap member $members {lindex $member 0}]
    if {[llength $clusters] == 1 && [llength $sinks] == [llength $cluster_pins]
        && [get_property [get_lib_cells -of_objects $driver] is_buffer]} {
      set cell [sta::sta_to_db_inst $driver]
      lappend moved_cells [$cell getName]
      puts $channel [format "clock slew: %s moved beside its %d sinks on %s" [$cell getName] [llength $cluster_pins] $name]
    } else {
      set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $cluster_pins \
        -buffer_name eco_clock_slew_$clock_buffers -net_name eco_clock_slew_net_$clock_buffers]]
      lappend new_buffers $cell
      incr clock_buffers
      puts $channel [format "clock slew: %s takes %d of %d sinks of %s" [$cell getName] [llength $cluster_pins] \
        [llength $sinks] $name]
    }
    lappend places [list $cell $x $y]
  }
}
close $channel
mark_clock_nets $new_buffers
foreach place $places {
  lassign $place cell x y
  $cell setLocation $x $y
}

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
refresh_parasitics
repair_design -slew_margin 5 -cap_margin 5
dict for {name value} $held_inputs {
  set_case_analysis $value [get_ports $name]
}
report_corners $report "slew repaired"

# SETUP
# Paths that the routed parasitics show short of the period are repaired with 5 ps in hand for the ECO's own
# routing, before hold is judged.
repair_timing -setup -setup_margin 5 -verbose
report_corners $report "setup repaired"

# HOLD BUFFERS
# Every endpoint below the margin at SS or at FF gets a delay cell of its own in front of it, chosen from the
# cell's delay at FF with a short wire, where the endpoint has the cell's SS delay and 20 ps more of setup slack.
# The margin of 5 ps covers the ECO's own routing. An output port gets its cells ahead of its port buffer.
set margin 5.0
# The cells' delays are the medians of the fourth build's delay cells after routing, FF and SS.
set delay_cells {HB1xp67_ASAP7_75t_R 18.0 39.0 HB2xp67_ASAP7_75t_R 24.0 54.0 HB3xp67_ASAP7_75t_R 45.0 96.0
  HB4xp67_ASAP7_75t_R 90.0 160.0}
write_db $build_dir/eco_balanced.odb
set fast_slack {}
set fast_summary {}
foreach mode {func shift} {
  exec env ECO_HOLD=$margin ECO_MODE=$mode openroad -exit -no_init -threads [ord::thread_count] [info script] \
    >@ stdout 2>@ stderr
  set channel [open $build_dir/reports/eco_hold_endpoints_$mode.txt]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      lassign $line name slack
      if {![dict exists $fast_slack $name] || $slack < [dict get $fast_slack $name]} {
        dict set fast_slack $name $slack
      }
    } elseif {[lindex $line 0] eq "hold_wns"} {
      dict set fast_summary $mode $line
    }
  }
  close $channel
  if {![dict exists $fast_summary $mode]} {
    utl::error FLW 50 "the FF hold session of $mode left no summary in reports/eco_hold_endpoints_$mode.txt"
  }
}
foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  set name [get_full_name [[$path_end vertex] pin]]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $fast_slack $name] || $slack < [dict get $fast_slack $name]} {
    dict set fast_slack $name $slack
  }
}
set endpoints {}
set unplaced {}
dict for {name slack} $fast_slack {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unplaced [format "%s %.1f ps" $name $slack]
  } else {
    lappend endpoints [list $pin $slack]
  }
}
set channel [open $report a]
dict for {mode summary} $fast_summary {
  puts $channel [format "FF alone before the delay cells, %s: hold WNS %.1f TNS %.1f ps" $mode [lindex $summary 1] \
    [lindex $summary 3]]
}
close $channel
set left $unplaced
set index 0
# An endpoint that needs more than the longest cell gets a chain of up to three, the last one chosen for the rest.
foreach endpoint $endpoints {
  lassign $endpoint pin slack
  set needed [expr {$margin - $slack}]
  set chain {}
  set slow_total 0.0
  while {$needed > 0 && [llength $chain] < 3} {
    set chosen ""
    foreach {cell fast slow} $delay_cells {
      set chosen [list $cell $fast $slow]
      if {$fast >= $needed} break
    }
    lassign $chosen cell fast slow
    lappend chain $cell
    set slow_total [expr {$slow_total + $slow}]
    set needed [expr {$needed - $fast}]
  }
  set target $pin
  if {[$pin is_top_level_port]} {
    set target ""
    set port_net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
    set driver [get_pins -quiet -of_objects [get_nets [$port_net getName]] -filter "direction==output"]
    if {[llength $driver] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] is_buffer]} {
      set target [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    }
  }
  # A scan input has no setup path in func, so its slack reads as infinite there.
  set setup_slack [expr {$target eq "" ? 0.0 : [get_property $target slack_max]}]
  if {$needed > 0 || $target eq "" || ([string is double -strict $setup_slack] && $setup_slack < $slow_total + 20.0)} {
    lappend left [format "%s %.1f ps" [get_full_name $pin] $slack]
    continue
  }
  foreach cell $chain {
    insert_buffer -buffer_cell $cell -load_pins [list $target] -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }
}
set channel [open $report a]
puts $channel "hold endpoints below $margin ps: [llength $endpoints], delay cells added: $index"
foreach line $left {
  puts $channel "left without a delay cell: $line"
}
close $channel
report_corners $report "hold repaired"
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 3 -digits 1}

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
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && $name ni $moved_cells} {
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

# The nets of new and resized cells, and every net whose pins changed, lose their old wires, and the router
# connects them again.
set rewired {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rewired [$net getName] $net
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
set channel [open $report a]
puts $channel "new or resized cells: [llength $changed], nets routed again: [dict size $rewired]"
close $channel

# DETAILED ROUTE
# The top is filled in the final stage, after routing, as in the route stage: fill cells put in here, under the
# routed wires, left the router a million violations in its first pass.
global_connect
check_placement -verbose -report_file_name $build_dir/reports/eco_check_placement.rpt
write_db $build_dir/eco_placed.odb

# CLOCK ROUNDS
# The clock-routing stage's pins pass, its trunk rounds for the changed trunk nets, and its leaf pass for the
# changed leaf nets, each an OpenROAD session of its own as in the stage.
file delete -force $trunk_dir
file mkdir $trunk_dir/reports
exec env ECO_TRUNK=1 openroad -exit -no_init -threads [ord::thread_count] [info script] \
  > $build_dir/reports/eco_trunk.log 2>@ stderr
set channel [open $trunk_dir/session.txt]
lassign [read $channel] destroyed trunks guides
close $channel
proc clock_pass {pass log {round 0}} {
  if {[catch {exec env BUILD_DIR=$::trunk_dir CLOCK_PASS=$pass CLOCK_ROUND=$round CLOCK_ROUNDS=$::trunk_rounds \
      openroad -exit -no_init -threads [ord::thread_count] flow/clock_route_top.tcl >& $log}]} {
    utl::error FLW 69 "the ECO's clock $pass pass failed, see $log"
  }
  return [regsub {^\[INFO FLW-00(5[14]|60|71)\] } [exec grep -h -E "FLW-00(5\[14\]|60|71)" $log] ""]
}
# New and changed clock buffers first move where their trunk pins have landings clear of the straps, as the
# clock-routing stage's spacing pass moves the tree's cells (flow/clock_route.tcl, eco_space).
set summaries {}
if {$trunks} {
  lappend summaries [clock_pass eco_space $trunk_dir/reports/clock_eco_space.log]
}
lappend summaries [clock_pass pins $trunk_dir/reports/clock_pins.log]
set trunk_summary "(0 not against the round's obstructions)"
if {$trunks} {
  for {set round 1} {$round <= $trunk_rounds} {incr round} {
    set trunk_summary [clock_pass trunk $trunk_dir/reports/clock_trunk_$round.log $round]
    lappend summaries $trunk_summary
    if {[string match "* 0 waiting" $trunk_summary]} break
  }
} else {
  file copy $trunk_dir/clock_spaced.odb $trunk_dir/clock_trunk.odb
}
set leaf_summary [clock_pass leaf $trunk_dir/reports/clock_leaf.log]
lappend summaries $leaf_summary
set channel [open $report a]
puts $channel "clock rounds: $destroyed wires destroyed, $guides guides kept, $trunks changed trunk nets"
foreach summary $summaries {
  puts $channel "  $summary"
}
close $channel
# Markers left between clock wires are written to the report and the ECO goes on: the signal route reports them
# again among its violations, and sign-off's rule deck counts them, so the build still ends with every other figure.
if {![string match "*(0 not against the round's obstructions)*" $trunk_summary]
    || $leaf_summary ne "leaf pass: 0 violations"} {
  utl::warn FLW 70 "the ECO's clock wires end with markers: [join $summaries {; }]"
  set channel [open $report a]
  puts $channel "clock rounds end with markers (FLW-70)"
  close $channel
}

file delete $build_dir/eco_route_result.txt
exec env ECO_ROUTE=1 openroad -exit -no_init -threads [ord::thread_count] [info script] \
  > $build_dir/reports/eco_route.log 2>@ stderr
set channel [open $build_dir/eco_route_result.txt]
lassign [read $channel] unrouted violations
close $channel
set channel [open $report a]
puts $channel "detailed route of all $unrouted routed nets again: $violations violations"
close $channel

# TIMING AFTER THE ECO
foreach corner {SS FF} {
  exec env ECO_REPORT=$corner openroad -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
}
