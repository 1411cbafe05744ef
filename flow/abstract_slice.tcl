source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
set source $::env(ABSTRACT_FROM)
set routed [expr {$source eq "final"}]

# LAYOUT VIEW AND SESSIONS
# With several corners loaded, every timing view gets the slow corner's clock-to-output, which hides hold at
# the top. So this session writes the LEF and then runs the script once more for each corner, alone.
if {![info exists ::env(ABSTRACT_CORNER)]} {
  read_db $build_dir/$source.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/dcmp_slice.lef

  # write_timing_model counts the clock port's driving cell into every arc, so the views come from a copy of
  # the func SDC without set_driving_cell.
  set sdc [open constraints/dcmp_slice_func.sdc]
  set copy [open $build_dir/abstract.sdc w]
  foreach line [split [read $sdc] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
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

# INPUT CHECKS BY SLEW
# write_timing_model gives each input check as one value, taken at the slew that the constraints give the input,
# while the top's spine nets bring 30 to 330 ps to the slice pins. The view is therefore written once at each
# slew below on every input but the clock, and the checks of those views are merged into tables on the input's
# transition. Every other line of the views must be the same at all slews, or the merge stops.
# The clock pin keeps the ideal edge. The top drives it from an end buffer beside the pin (about 18 ps at SS),
# which would move the checks by 5.5 ps at most.
# The signed-off build used the single view at the ideal input slew, so the tables come only with CHECK_TABLES=1
# until a build of the top has been closed on them.
if {!([info exists ::env(CHECK_TABLES)] && $::env(CHECK_TABLES))} {
  write_timing_model -library_name dcmp_slice_$corner -cell_name dcmp_slice $build_dir/dcmp_slice_$corner.lib
  exit
}
set input_slews {10 25 50 100 175 275 400}
set views {}
file mkdir $build_dir/abstract
foreach slew $input_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  set view $build_dir/abstract/dcmp_slice_${corner}_$slew.lib
  write_timing_model -library_name dcmp_slice_$corner -cell_name dcmp_slice $view
  lappend views $slew=$view
}
exec python3 flow/merge_check_tables.py --library-name dcmp_slice_$corner --out $build_dir/dcmp_slice_$corner.lib \
  {*}$views >@ stdout 2>@ stderr
