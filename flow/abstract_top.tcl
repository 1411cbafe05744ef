source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
set slice_dir [file join [file dirname $build_dir] slice]
set mode_sdcs {func constraints/dcmp_func.sdc shift constraints/dcmp_shift.sdc}

# LAYOUT VIEW AND SESSIONS
# The top's hand-off views come from its final database. With several corners loaded, every timing view gets the
# slow corner's clock-to-output, so this session writes the LEF, netlist and SPEF, and then runs the script once
# more for each corner and each mode, alone.
if {![info exists ::env(ABSTRACT_CORNER)]} {
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/dcmp.lef

  # OPEN RESERVED TRACKS
  # write_abstract_lef obstructs all of M7, which hides the reserved tracks from the chip's router. The M7
  # obstruction is written again as strips between the tracks, from the block's own M7 shapes and the
  # floorplan's reservation markers.
  source flow/m7_shapes.tcl
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set shapes_file $build_dir/reports/m7_shapes.txt
  set shapes_out [open $shapes_file w]
  puts $shapes_out "dbu [$block getDbUnitsPerMicron]"
  set die [$block getDieArea]
  puts $shapes_out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach centre [reservation_markers $block $m7] {
    puts $shapes_out "track $centre"
  }
  foreach shape [m7_shapes $block $m7] {
    puts $shapes_out "shape $shape"
  }
  close $shapes_out
  exec python3 flow/open_m7_tracks.py --lef $build_dir/dcmp.lef --tech-lef $tech_lef --shapes $shapes_file \
    >@ stdout 2>@ stderr

  # write_timing_model counts the clock port's driving cell into every arc, so the views come from a copy of the
  # func SDC without set_driving_cell.
  set sdc [open constraints/dcmp_func.sdc]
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
  write_verilog $build_dir/dcmp.v
  foreach corner {SS TT FF} {
    file copy -force $build_dir/final.spef $build_dir/dcmp_$corner.spef
    # The copy keeps the source's date, which make would take for an output older than its inputs.
    file mtime $build_dir/dcmp_$corner.spef [clock seconds]
  }

  foreach corner {SS TT FF} {
    exec env ABSTRACT_CORNER=$corner openroad -exit -no_init -threads [ord::thread_count] [info script] \
      >@ stdout 2>@ stderr
  }
  foreach mode [dict keys $mode_sdcs] {
    exec env ABSTRACT_CORNER=SS ABSTRACT_MODE=$mode openroad -exit -no_init -threads [ord::thread_count] \
      [info script] >@ stdout 2>@ stderr
  }
  exit
}

# ONE CORNER
# The slices come in by their Liberty views of the same corner.
set corner $::env(ABSTRACT_CORNER)
foreach lib [concat $libs($corner) [list $slice_dir/dcmp_slice_$corner.lib]] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/dcmp_$corner.spef
set ::clock_tree_built 1

# HAND-OFF CONSTRAINTS
# Each mode's constraints as read at SS with the final parasitics, so that the port budgets are resolved against
# the built tree.
if {[info exists ::env(ABSTRACT_MODE)]} {
  set mode $::env(ABSTRACT_MODE)
  read_sdc [dict get $mode_sdcs $mode]
  write_sdc -no_timestamp $build_dir/dcmp_$mode.sdc
  exit
}

# TIMING VIEW
tee -variable sdc_messages "read_sdc $build_dir/abstract.sdc"
if {[regexp {STA-\d+\].*(not found|not allowed)} $sdc_messages]} {
  utl::error FLW 1 "the SDC names objects that do not exist"
}
write_timing_model -library_name dcmp_$corner -cell_name dcmp $build_dir/dcmp_$corner.lib
