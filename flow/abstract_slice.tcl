source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
set source $::env(ABSTRACT_FROM)
set routed [expr {$source eq "final"}]
# The signed-off builds used the single view at the ideal input slew and clock edge, with no early arcs, so the
# views for the check come only with CHECK_TABLES=1 until a build of the top has been closed on them.
set check_tables [expr {[info exists ::env(CHECK_TABLES)] && $::env(CHECK_TABLES)}]

# LAYOUT VIEW AND SESSIONS
# With several corners loaded, every timing view gets the slow corner's clock-to-output, which hides hold at
# the top. So this session writes the LEF and then runs the script once more for each corner, alone.
if {![info exists ::env(ABSTRACT_CORNER)]} {
  read_db $build_dir/$source.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/dcmp_slice.lef

  # write_timing_model counts the clock port's driving cell into every arc. It also keeps the output load of the
  # constraints (10 fF) in the base delay of each clock-to-output table, to which the top then adds its own load
  # (17.5 ps too late at SS on out_row[22]). So the views come from a copy of the func SDC without
  # set_driving_cell, and the views with check tables also without set_load.
  set dropped [expr {$check_tables ? {set_driving_cell|set_load} : {set_driving_cell}}]
  set sdc [open constraints/dcmp_slice_func.sdc]
  set copy [open $build_dir/abstract.sdc w]
  foreach line [split [read $sdc] \n] {
    if {![regexp "^\\s*($dropped)\\M" $line]} {
      puts $copy $line
    }
  }
  close $sdc
  close $copy

  # NETLIST AND PARASITICS
  # The kit has one set of extraction rules, so the SPEF of every corner is the final stage's one extraction.
  if {$routed} {
    write_verilog $build_dir/dcmp_slice.v
    foreach corner {SS TT FF} {
      file copy -force $build_dir/final.spef $build_dir/dcmp_slice_$corner.spef
    # The copy keeps the source's date, which make would take for an output older than its inputs.
    file mtime $build_dir/dcmp_slice_$corner.spef [clock seconds]
    }
  }

  foreach corner {SS TT FF} {
    exec env ABSTRACT_CORNER=$corner openroad -exit -no_init -threads [ord::thread_count] [info script] \
      >@ stdout 2>@ stderr
  }
  if {$routed} {
    foreach mode {func shift} {
      exec env ABSTRACT_CORNER=SS ABSTRACT_MODE=$mode openroad -exit -no_init -threads [ord::thread_count] \
        [info script] >@ stdout 2>@ stderr
    }
  }
  exit
}

# HAND-OFF CONSTRAINTS
# Each mode's constraints as read at SS with the final parasitics, so that the port budgets are resolved
# against the built tree.
if {[info exists ::env(ABSTRACT_MODE)]} {
  set mode $::env(ABSTRACT_MODE)
  foreach lib $libs(SS) {
    read_liberty $lib
  }
  read_db $build_dir/final.odb
  read_spef $build_dir/dcmp_slice_SS.spef
  set ::clock_tree_built 1
  read_sdc constraints/dcmp_slice_$mode.sdc
  write_sdc -no_timestamp $build_dir/dcmp_slice_$mode.sdc
  exit
}

# TIMING VIEW OF ONE CORNER
# The parasitics come before the constraints, as in sign-off, so that the port budgets count from the same
# register.
set corner $::env(ABSTRACT_CORNER)
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $build_dir/$source.odb
if {$routed} {
  read_spef $build_dir/dcmp_slice_$corner.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built $routed

tee -variable sdc_messages "read_sdc $build_dir/abstract.sdc"
if {[regexp {STA-\d+\].*(not found|not allowed)} $sdc_messages]} {
  utl::error FLW 1 "the SDC names objects that do not exist"
}
tee -variable setup_messages {check_setup -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks}
if {[string trim $setup_messages] ne ""} {
  utl::error FLW 2 "check_setup is not clean"
}

if {!$check_tables} {
  write_timing_model -library_name dcmp_slice_$corner -cell_name dcmp_slice $build_dir/dcmp_slice_$corner.lib
  exit
}

# CLOCK EDGE
# The top drives each slice clock pin from its own BUFx16f end buffer beside the pin, which gives the pin the slews
# below on the release build (17.0 to 17.4 ps at SS, 12.5 to 12.8 ps at TT, 10.4 to 10.6 ps at FF). Every arc of
# the view is taken at that edge, since an ideal one put the slice's registers 3.4 ps early at SS.
array set clock_slew {SS 17.2 TT 12.6 FF 10.5}
set_input_transition $clock_slew($corner) [get_ports clk_core]

# INPUT CHECKS BY SLEW
# write_timing_model gives each input check as one value, taken at the slew that the constraints give the input,
# while the top's spine nets bring 30 to 330 ps to the slice pins. The view is therefore written once at each
# slew below on every input but the clock, and the checks of those views are merged into tables on the input's
# transition. Every other line of the views must be the same at all slews, or the merge stops.
file mkdir $build_dir/abstract
set model $build_dir/abstract/dcmp_slice_${corner}_late.lib
set input_slews {10 25 50 100 175 275 400}
set views {}
foreach slew $input_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  set view $build_dir/abstract/dcmp_slice_${corner}_$slew.lib
  write_timing_model -library_name dcmp_slice_$corner -cell_name dcmp_slice $view
  lappend views $slew=$view
}
exec python3 flow/merge_check_tables.py --library-name dcmp_slice_$corner --out $model {*}$views \
  >@ stdout 2>@ stderr

# EARLY CLOCK-TO-OUTPUT
# write_timing_model gives each output one clock-to-output arc, from its latest path, and the top takes that arc
# for hold too (36.7 ps late at SS on out_dose[2]). Each output's latest and earliest arrivals are therefore read
# here as the model sees them, without derates or output load, and flow/early_arcs.py adds a second arc that is
# earlier by their difference. The top takes the later arc for setup and the earlier one for hold.
unset_timing_derate
set arrivals_file $build_dir/abstract/dcmp_slice_${corner}_arrivals.txt
set arrivals [open $arrivals_file w]
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  set times {}
  foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
    lappend times [format %.5f [get_property $pin $property]]
  }
  puts $arrivals "[get_full_name $port] [join $times]"
}
close $arrivals
exec python3 flow/early_arcs.py --arrivals $arrivals_file --out $build_dir/dcmp_slice_$corner.lib $model \
  >@ stdout 2>@ stderr
