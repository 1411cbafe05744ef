source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
set slice_dir [file join [file dirname $build_dir] slice]

# TIMING SESSIONS
# Sign-off times one mode and one corner in each session, and so do these reports, with the slices by their
# Liberty views of that corner. The kit has one set of extraction rules, so one SPEF serves every corner.
set mode_sdcs {func constraints/dcmp_func.sdc shift constraints/dcmp_shift.sdc}
if {[info exists ::env(FINAL_CORNER)]} {
  set corner $::env(FINAL_CORNER)
  set mode $::env(FINAL_MODE)
  foreach lib [concat $libs($corner) [list $slice_dir/dcmp_slice_$corner.lib]] {
    read_liberty $lib
  }
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  # The parasitics come first, as in sign-off, because the port budgets take their reference register from the
  # clock arrival that the constraints see when they are read.
  read_spef $build_dir/final.spef
  read_sdc [dict get $mode_sdcs $mode]
  set channel [open $build_dir/reports/final_timing.rpt a]
  puts $channel [format "%-5s %s  setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f ps" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $channel
  report_checks -path_delay min_max -group_path_count 3 -digits 1 > $build_dir/reports/final_${mode}_$corner.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    >> $build_dir/reports/final_${mode}_$corner.rpt
  exit
}

# DESIGN
read_db $build_dir/eco_fix.odb
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/final_check_placement.rpt

# DATABASE AND NETLISTS
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# GDS
# The slices come from their own GDS. The fake SRAMs inside them have no layout and stay empty cells, under the
# slice's prefix that the merge gives them.
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs [list $slice_dir/dcmp_slice.lef]]
exec $::env(PYTHON_EXE) flow/gds.py --def $build_dir/final.def --top dcmp \
  --lyt $platform_dir/KLayout/asap7.lyt --lef {*}$lefs --gds {*}[glob $platform_dir/gds/*.gds] \
  --block $slice_dir/final.gds --allow-empty {(dcmp_slice_)?fake.*} --out $build_dir/final.gds >@ stdout 2>@ stderr

# PARASITICS
# Extraction drops the router's patches from the database in memory, so it comes after every write above.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

file delete $build_dir/reports/final_timing.rpt
foreach mode [dict keys $mode_sdcs] {
  foreach corner {SS TT FF} {
    exec env FINAL_CORNER=$corner FINAL_MODE=$mode openroad -exit -no_init -threads [ord::thread_count] \
      [info script] >@ stdout 2>@ stderr
  }
}

# REPORTS
set report $build_dir/reports/final.rpt
file delete $report
tee -file $report -append {report_design_area}
tee -file $report -append -quiet {report_cell_usage}
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 900 $build_dir/reports/final.png
