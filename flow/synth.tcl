yosys -import

set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
file mkdir $build_dir/reports
source flow/platform.tcl

# DESIGN
# The slice is hardened on its own, so the top sees it as a black box.
switch $level {
  slice { set design dcmp_slice; set hardened {} }
  top { set design dcmp; set hardened {dcmp_slice} }
  default { error "LEVEL must be slice or top, not $level" }
}
set files [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} designs/$design.json]

# LIBRARIES
# Every cell and macro of the slow corner is known before elaboration, so the RTL's macros and the clock gate
# stay black boxes.
set lvt_seq [lsearch -inline -glob $libs(SS) *SEQ_LVT*]
read_liberty -lib -overwrite {*}$libs(SS)

# ELABORATION
set blackbox_args {}
foreach module $hardened {
  lappend blackbox_args --blackboxed-module $module
}
read_slang --top $design --compat vcs --ignore-assertions {*}$blackbox_args {*}$files
setattr -unset init
hierarchy -check -top $design

# The pixel FIFO's read select is kept apart from the head's last select, which pix_ready drives, so that ABC does
# not merge the two and pix_ready reaches only cells at the head.
setattr -set keep 1 w:*next_pixel*
set rtl_gates [llength [tee -q -s result.string select -list t:ICG*]]

# The black-boxed slice instances pick up the generate loop's parameters from slang. The slice takes no
# parameters, and the netlist readers reject them, so they are removed.
foreach module $hardened {
  set cells [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $cells] {
    dict set names $name 1
  }
  foreach name [dict keys $names] {
    setparam -unset $name t:$module
  }
}

# GENERIC SYNTHESIS
# No stock adder map: the full and half adder cells are slow at this corner, and ABC does better from gates.
set synth_args [list -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# FLOP NAMES
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# FLOPS
# DFFHQx4 has no scan twin, so only the x1 flop with QN is allowed. The two asynchronous-clear flops of each reset
# synchronizer map to DFFASRHQNx1.
set flop_dont_use {}
foreach cell [concat $dont_use {DFFHQNx2* DFFHQNx3*}] {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $lvt_seq {*}$flop_dont_use
opt
setundef -zero

# LOGIC MAPPING
# ABC maps for delay against the clk_core period, LVT first. SLVT is left out here: with it, ABC took SLVT for
# 31.5% of the slice's cells where LVT and RVT alone left every path over 400 ps of slack at this stage, for the
# same cell count. Placement repair can still choose SLVT where a path needs it.
set period_ps 1250
set abc_flavours {LVT RVT}
set abc_constraints $build_dir/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set lib_args {}
foreach flavour $abc_flavours {
  foreach lib [lsearch -all -inline -glob $libs(SS) *_${flavour}_*] {
    if {![string match *SEQ_* $lib]} {
      lappend lib_args -liberty $lib
    }
  }
}
set cell_dont_use {}
foreach cell $dont_use {
  lappend cell_dont_use -dont_use $cell
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$cell_dont_use \
  -constr $abc_constraints -D $period_ps
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# CHECKS
tee -o $build_dir/reports/synth_check.txt check
set stat_args {}
foreach lib $libs(SS) {
  lappend stat_args -liberty $lib
}
tee -q -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

# Every clock gate of the RTL must reach the netlist, since the clock tree and the scan mode rely on them.
set kept_gates [llength [tee -q -s result.string select -list t:ICG*]]
if {$kept_gates != $rtl_gates} {
  error "the RTL has $rtl_gates clock gates and the netlist $kept_gates"
}

# NETLIST
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# CELL COUNTS
# Vt shares are of the standard cells alone. Macros and the hardened slices are counted apart.
array set count {L 0 R 0 SL 0 flops 0 gates 0 macros 0 blocks 0}
array set area {cells 0.0 macros 0.0}
set channel [open $build_dir/reports/synth_stat.txt]
foreach {line number size master} [regexp -all -inline -line {^\s+(\d+)\s+([-0-9.Ee+]+)\s+(\S+)$} [read $channel]] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    incr count($flavour) $number
    set area(cells) [expr {$area(cells) + $size}]
    if {[string match ICG* $master]} {
      incr count(gates) $number
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      incr count(flops) $number
    }
  } elseif {$master in $macro_names} {
    incr count(macros) $number
    set area(macros) [expr {$area(macros) + $size}]
  } elseif {$master in $hardened} {
    incr count(blocks) $number
  }
}
close $channel
set cells [expr {$count(L) + $count(R) + $count(SL)}]

set channel [open $build_dir/reports/synth_cells.txt w]
puts $channel "design          $design"
puts $channel "mapping         abc_speed.script, -D $period_ps, flavours $abc_flavours"
puts $channel "cells           $cells"
puts $channel [format "cell_area_um2   %.1f" $area(cells)]
puts $channel "flops           $count(flops)"
puts $channel "clock_gates     $count(gates)"
puts $channel "macros          $count(macros)"
puts $channel [format "macro_area_um2  %.1f" $area(macros)]
puts $channel "hardened        $count(blocks)"
foreach flavour {L R SL} name {lvt rvt slvt} {
  puts $channel [format "%-15s %d (%.1f%%)" $name $count($flavour) [expr {100.0 * $count($flavour) / max($cells, 1)}]]
}
close $channel
log [exec cat $build_dir/reports/synth_cells.txt]

if {$count(SL) > 0.32 * $cells} {
  error "SLVT holds [format %.1f [expr {100.0 * $count(SL) / $cells}]]% of the cells, above 32%"
}
