source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
set slice_dir [file join [file dirname $build_dir] slice]

# DESIGN
# Setup is repaired at SS and hold at SS and FF, so both corners are loaded.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $libs($corner) [list $slice_dir/dcmp_slice_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/place.odb
set block [ord::get_db_block]

# CONSTRAINTS
tee -variable sdc_messages {read_sdc constraints/dcmp_func.sdc}
if {[regexp {STA-\d+\].*(not found|not allowed)} $sdc_messages]} {
  utl::error FLW 1 "constraints/dcmp_func.sdc names objects that do not exist"
}

# ESTIMATES
# The clock's delay is mostly in the long trunk nets on M6 and M7, so clock nets are estimated on M6 and not with
# the platform's clock wire of 51 ohm/um. Leaf nets span 40 um at most.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use $dont_use

# INSERTION TARGETS
# Every clk_core register and SRAM clock pin aims at 595 ps at SS, flat across the levels. The slice's own tree
# adds slice_insertion behind its clock pin, so the trunk delivers the slice pins at 595 ps less that.
set target_insertion 595.0
# The routed slice's final_clock.rpt gives its registers' mean at SS as 247.8 ps, but that counts from the arrival
# at the clock port's driving cell, the BUFx4 of the slice's constraints (21.6 ps at SS, and its 51.6 ps slew makes
# the first buffer 1.7 ps slower), which the top's own end buffer replaces. Read flat on the clock-routing build
# (make signoff at commit 113b7b7), the slices' registers arrived 24.5 to 25.5 ps before the ECO's reading of pin
# arrival plus 247.8 ps, 24.9 ps on the mean: their means were 540.7 to 545.4 ps, and the insertion check found
# 20,862 pins below 545 ps. The insertion behind the pin is therefore taken as seen flat, until the slice changes.
set slice_insertion 222.9
set slice_pin_target [expr {$target_insertion - $slice_insertion}]
set step 30.0

# SLICE CLOCK PINS
# The tree builder would hang the slices on a macro tree of its own and balance them against the registers. Their
# clock pins are taken off clk_core here and get a trunk of their own once the register tree is built.
set clock_net [$block findNet clk_core]
set slice_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_clock_pins $iterm
  }
}
foreach iterm $slice_clock_pins {
  $iterm disconnect
}
utl::info FLW 30 "[llength $slice_clock_pins] slice clock pins taken off clk_core for the tree"

# ROOT BUFFER
# The port's driver is a BUFx4 by the constraints, so a strong buffer right beside the clock pin drives the tree,
# and the trunk to the slices starts at its output too.
lassign [[$block findBTerm clk_core] getFirstPinLocation] found port_x port_y
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_root]
set root_net [odb::dbNet_create $block clknet_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root_buffer findITerm A] connect $clock_net
[$root_buffer findITerm Y] connect $root_net
$root_buffer setLocation [expr {$port_x + [ord::microns_to_dbu 2.0]}] $port_y
$root_buffer setPlacementStatus PLACED

# SPLIT CLOCK GATES
# A pixel FIFO entry is written from the spine and read at the north pins, so the placer may put part of a lane's
# entries in the spine and the rest in the north strip, 118 um apart behind one gate (its registers were clocked up
# to 754 ps, against a mean of 598). A gate whose registers fall into groups more than split_um apart in y gets a
# copy for each further group, on the same clock, enable and test enable, so that each copy can stand at its own
# registers.
set split_um 40.0
set split_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $y $iterm]
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [list [list [lindex $loads 0]]]
  foreach load [lrange $loads 1 end] previous [lrange $loads 0 end-1] {
    if {[lindex $load 0] - [lindex $previous 0] > [ord::microns_to_dbu $split_um]} {
      lappend groups {}
    }
    lset groups end [concat [lindex $groups end] [list $load]]
  }
  if {[llength $groups] < 2} continue
  set largest [lindex [lsort -integer -decreasing -index 0 [lmap group $groups {list [llength $group] $group}]] 0 1]
  set index 0
  foreach group $groups {
    if {$group eq $largest} continue
    set name "[$gate getName]_split$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    [$copy findITerm GCLK] connect $net
    foreach load $group {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    incr index
    incr split_gates
  }
}
global_connect
utl::info FLW 38 "$split_gates clock gate copies for registers far from the rest of their gate's"

# CLOCK GATES
# The placer puts a clock gate near the logic of its enable, which can be far from the registers that it clocks: the
# stream port's gates stood in the spine, 115 um from their 257 registers along the south edge, and their registers
# were then clocked 140 ps late. Each gate goes to the centre of its registers before the tree is built, and
# legalization then finds it a free site there.
set gate_moves 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} continue
  set x [expr {$sum_x / $count - [[$gate getMaster] getWidth] / 2}]
  set y [expr {$sum_y / $count}]
  lassign [$gate getLocation] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) > [ord::microns_to_dbu 10.0]} {
    $gate setLocation $x $y
    incr gate_moves
  }
}
detailed_placement
utl::info FLW 39 "$gate_moves clock gates moved to their registers"

# REGISTER TREE
# The tree is built from the root buffer's net. Nets behind clock gates get a tree only when they are named, and
# the gates, which the tree builder clusters as macros, are grouped within 40 um as the registers are.
set tree_nets [list clknet_root hclk]
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -macro_clustering_size 20 -macro_clustering_max_diameter 40 -apply_ndr none

# The tree builder moves the root net's driver to the middle of the registers, so the root buffer goes back
# beside the clock pin.
$root_buffer setLocation [expr {$port_x + [ord::microns_to_dbu 2.0]}] $port_y

# LEAF NETS
# The tree builder's clustering can leave one leaf buffer driving groups of registers far apart. On the
# clock-routing build (make signoff at commit 113b7b7) clknet_1_1_0_hclk_regs ran from three registers at x = 25 to
# 51 um past its driver at 136 um to five at 181 to 186 um; routed on M2 to M4 that leaf gave its pins 66 to 107 ps
# of slew at TT (60 ps is the limit), and the ECO's clock changes that mended it were routed without the trunk's pin
# windows. Here a leaf net's registers fall into groups, each register within leaf_group_um of another of its
# group, and every group but the largest gets a copy of the leaf buffer on the same input net at the group's
# centre. A leaf buffer more than leaf_move_um from the centre of the registers that it keeps moves there. Other
# loads on the net go with the group nearest them, and the tree builder's dummy loads move to that group's centre.
set leaf_group_um 40.0
set leaf_move_um 20.0
proc is_register_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && ![$master isBlock] && ![regexp {^(BUF|INV|HB|ICG)} [$master getName]]}]
}
proc group_centre {group} {
  set x 0.0
  set y 0.0
  foreach member $group {
    set x [expr {$x + [lindex $member 1] / double([llength $group])}]
    set y [expr {$y + [lindex $member 2] / double([llength $group])}]
  }
  return [list $x $y]
}
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  foreach iterm [$net getITerms] {
    if {[is_register_sink $iterm]} {
      lappend leaf_nets $net
      break
    }
  }
}
set leaf_copies 0
set leaf_moves 0
set leaf_dummies 0
set link [ord::microns_to_dbu $leaf_group_um]
foreach net $leaf_nets {
  set driver [[$net getFirstOutput] getInst]
  set registers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {[is_register_sink $iterm]} {
      lappend registers [list $iterm $x $y]
    } else {
      lappend others [list $iterm $x $y]
    }
  }
  # Single-linkage groups in Manhattan distance.
  set groups {}
  foreach register $registers {
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if {abs([lindex $member 1] - [lindex $register 1]) + abs([lindex $member 2] - [lindex $register 2]) <= $link} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [concat $rest [list [concat $joined [list $register]]]]
  }
  set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
  set centres [lmap group $groups {group_centre $group}]
  foreach other $others {
    set best 0
    set best_distance inf
    foreach centre $centres index [lsearch -all $centres *] {
      set distance [expr {abs([lindex $centre 0] - [lindex $other 1]) + abs([lindex $centre 1] - [lindex $other 2])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lset groups $best [concat [lindex $groups $best] [list $other]]
    # A dummy load, an input and nothing else connected, stands at its group's centre.
    set inst [[lindex $other 0] getInst]
    set connected 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        incr connected
      }
    }
    if {$connected == 1} {
      set centre [lindex $centres $best]
      $inst setLocation [expr {int([lindex $centre 0]) - [[$inst getMaster] getWidth] / 2}] \
        [expr {int([lindex $centre 1])}]
      incr leaf_dummies
    }
  }
  set input_net [[$driver findITerm A] getNet]
  set master [$driver getMaster]
  set half_width [expr {[$master getWidth] / 2}]
  foreach group [lrange $groups 1 end] centre [lrange $centres 1 end] {
    set copy [odb::dbInst_create $block $master "[$driver getName]_group$leaf_copies"]
    set copy_net [odb::dbNet_create $block "[$net getName]_group$leaf_copies"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {int([lindex $centre 0]) - $half_width}] [expr {int([lindex $centre 1])}]
    $copy setPlacementStatus PLACED
    utl::info FLW 67 [format "leaf net %s: %d sinks at (%.1f, %.1f) um go to copy %s of its buffer" [$net getName] \
      [llength $group] [expr {[lindex $centre 0] / [ord::microns_to_dbu 1.0]}] \
      [expr {[lindex $centre 1] / [ord::microns_to_dbu 1.0]}] [$copy getName]]
    incr leaf_copies
  }
  lassign [lindex $centres 0] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $half_width - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu $leaf_move_um]} {
    utl::info FLW 68 [format "leaf net %s: buffer %s moved %.1f um to the centre of its %d registers" [$net getName] \
      [$driver getName] [ord::dbu_to_microns [expr {int(abs($x - $half_width - $driver_x) + abs($y - $driver_y))}]] \
      [llength [lindex $groups 0]]]
    $driver setLocation [expr {int($x) - $half_width}] [expr {int($y)}]
    incr leaf_moves
  }
}
global_connect
utl::info FLW 69 "[llength $leaf_nets] leaf nets: $leaf_copies buffer copies for far groups of registers, $leaf_moves\
  buffers moved to their registers, $leaf_dummies dummy loads moved to their groups"

# SLICE TRUNK
# The slice clock pins pair up across the spine, a north and a south pin at the middle of each column. A buffer
# tree along the middle of the spine splits the columns in halves down to pairs of columns, and the buffer of a
# pair drives an end buffer beside each of the four pins. Driven from the pair buffer through the half column's
# wire, a pin's slew was 132 ps at SS on the third build's tree (60 ps is the limit at TT).
set columns {}
foreach iterm $slice_clock_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend columns $x $iterm
}
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set trunk_index 0

proc trunk_buffer {driver_net x y} {
  global block trunk_master trunk_index
  set buffer [odb::dbInst_create $block $trunk_master clkbuf_slices_$trunk_index]
  set net [odb::dbNet_create $block clknet_slices_$trunk_index]
  incr trunk_index
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc trunk_tree {driver_net xs y} {
  global columns
  set net [trunk_buffer $driver_net [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $y]
  if {[llength $xs] <= 2} {
    foreach x $xs {
      foreach iterm [dict get $columns $x] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set offset [ord::microns_to_dbu 1.5]
        set end_y [expr {$pin_y > $y ? $pin_y - $offset : $pin_y + $offset}]
        $iterm connect [trunk_buffer $net $pin_x $end_y]
      }
    }
    return
  }
  set half [expr {[llength $xs] / 2}]
  trunk_tree $net [lrange $xs 0 $half-1] $y
  trunk_tree $net [lrange $xs $half end] $y
}

# The first trunk buffer stands halfway between the clock pin and the middle of the columns, to split the wire.
set xs [lsort -integer [dict keys $columns]]
set feed [trunk_buffer $root_net [expr {($port_x + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2}] $port_y]
trunk_tree $feed $xs $port_y

# LONG CLOCK WIRES
# The trees' upper nets span up to the width of the die, so long clock wires get repeaters before anything is
# measured.
repair_clock_nets

# PROPAGATED CLOCKS
# The port budgets follow the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/dcmp_func.sdc
estimate_parasitics -placement

# ARRIVALS
# Insertion is the mean of early and late arrival at a clock pin, as the port budgets count it, in ps at SS.
proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk_core SS]} {
    return ""
  }
  return [expr {1e12 * [dict get $times clk_core SS]}]
}

proc register_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc all_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    if {[arrival $pin] ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slice_pins {} {
  global slice_clock_pins
  set pins {}
  foreach iterm $slice_clock_pins {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

# Buffers that delay a clock branch stand beside the driver that they extend, and legalization moves them to free
# sites. The last buffer of a chain takes over the driver's load, so the chains are made of buffers as strong as the
# tree's own at that place.
proc delay_branch {cell args} {
  set count [lindex $args end]
  set args [lrange $args 0 end-1]
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $args 0] eq "-net"} {
      set net [sta::sta_to_db_net [get_nets [lindex $args 1]]]
    } else {
      set net [[sta::sta_to_db_pin [lindex [lindex $args 1] 0]] getNet]
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell {*}$args -buffer_name clkdelay \
      -net_name clknet_delay -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
    [[$buffer findITerm A] getNet] setSigType CLOCK
    [[$buffer findITerm Y] getNet] setSigType CLOCK
  }
}

# BRANCHES
# A branch is a clock net that drives clock gates or registers, which makes it a leaf net of one of the tree
# builder's two trees (it puts the gates on a tree of their own, like macros). Its registers are those on it and
# those behind its gates. The gates' tree arrives unevenly, so every branch is delayed on its own.
proc branch_registers {net} {
  set pins {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend pins {*}[register_pins [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
    } elseif {![$master isBlock] && [get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The units of a branch are the registers behind each of its gates and the registers on it, each unit apart.
proc branch_units {net} {
  set units {}
  set direct {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[string match ICG* [$master getName]]} {
      set pins [register_pins [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
      if {[llength $pins]} {
        lappend units $pins
      }
    } elseif {![$master isBlock] && [get_property $pin is_register_clock]} {
      lappend direct $pin
    }
  }
  if {[llength $direct]} {
    lappend units $direct
  }
  return $units
}

# The registers that a branch clocks directly, without a gate.
proc branch_direct {net} {
  set direct {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {![string match ICG* [$master getName]] && ![$master isBlock] && [get_property $pin is_register_clock]} {
      lappend direct $pin
    }
  }
  return $direct
}

proc latest_unit {units} {
  return [tcl::mathfunc::max {*}[lmap pins $units {mean_arrival $pins}]]
}

# The branch's own gates and registers, which its delay buffers drive, so that the branches further down the same
# net keep their arrivals.
proc branch_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[string match ICG* [$master getName]] || (![$master isBlock] && [get_property $pin is_register_clock])} {
      lappend loads $pin
    }
  }
  return $loads
}

proc find_branches {root} {
  set branches {}
  set queue [list [get_nets $root]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers [branch_registers $net]
    if {[llength $registers]} {
      dict set branches $net $registers
      dict set ::branch_loads $net [branch_loads $net]
      dict set ::branch_units $net [branch_units $net]
      dict set ::branch_direct $net [branch_direct $net]
    }
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
  return $branches
}

# A group's first delay buffers are counted at 30 ps each, which is more than any of them adds, and later ones
# from the delay that a buffer added in the same place in the pass before, but never below 15 ps, the least that a
# BUFx4 adds at SS. With a floor of 5 ps, a group whose first buffers had not yet moved its estimate took eight more
# in one pass and ended 150 ps past its target.
proc pad_to_targets {groups passes} {
  global step
  set last {}
  set units {}
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set inserted 0
    foreach {name target measure insert} $groups {
      set now [uplevel #0 $measure]
      if {[dict exists $last $name]} {
        lassign [dict get $last $name] before count
        dict set units $name [expr {max(15.0, ($now - $before) / $count)}]
        dict unset last $name
      }
      if {[dict exists $units $name]} {
        set count [expr {int(round(($target - $now) / [dict get $units $name]))}]
      } else {
        set count [expr {int(floor(($target - $now) / $step))}]
      }
      if {$count > 0} {
        uplevel #0 [list {*}$insert $count]
        dict set last $name [list $now $count]
        incr inserted $count
      }
    }
    incr added $inserted
    if {$inserted == 0} break
  }
  return $added
}

sta::worst_slack_cmd max
set branch_loads {}
set branch_units {}
set branch_direct {}
# The branches are sought from the clock port's net and not from the root buffer's alone: the tree builder may leave
# a copy of the root buffer beside a group of sinks, fed from the port by repair buffers (ten registers and twelve
# gates of the last pixel lanes in the third build, which then stayed at 255 ps).
set branches [find_branches clk_core]
set branch_means [lmap {net pins} $branches {mean_arrival $pins}]
set slice_arrivals [lmap pin [slice_pins] {arrival $pin}]
utl::info FLW 37 "branch means (ps): [lmap mean [lsort -real $branch_means] {format %.0f $mean}]"
utl::info FLW 36 [format "%d branches from %.1f to %.1f ps, slice pins from %.1f to %.1f ps before delays" \
  [dict size $branches] [tcl::mathfunc::min {*}$branch_means] [tcl::mathfunc::max {*}$branch_means] \
  [tcl::mathfunc::min {*}$slice_arrivals] [tcl::mathfunc::max {*}$slice_arrivals]]

# SHARED DELAY
# Both sides are short of their targets. A chain right after the root buffer serves both, so that paths between
# the top and the slices share as much of the clock as they can. It stops before the latest branch or slice pin
# would pass its target.
proc feed_arrival {} {
  return [arrival [get_pins clkbuf_slices_0/A]]
}
set room [expr {min($target_insertion - [tcl::mathfunc::max {*}$branch_means], \
  $slice_pin_target - [tcl::mathfunc::max {*}$slice_arrivals])}]
set shared [pad_to_targets [list shared [expr {[feed_arrival] + $room}] feed_arrival \
  {delay_branch BUFx12_ASAP7_75t_L -net clknet_root}] 4]

# TREE DELAY
# Then the register trees' roots get what the latest branch still lacks.
set tree_roots [get_pins -of_objects [get_nets -of_objects [get_pins clkbuf_slices_0/A]] -filter "direction==input"]
set tree_roots [lsearch -all -inline -not -exact $tree_roots [get_pins clkbuf_slices_0/A]]
proc latest_branch {} {
  global branches
  return [tcl::mathfunc::max {*}[lmap {net pins} $branches {mean_arrival $pins}]]
}
set tree [pad_to_targets [list tree $target_insertion latest_branch \
  [list delay_branch BUFx12_ASAP7_75t_L -load_pins $tree_roots]] 4]

# BRANCH, GATE AND SLICE DELAYS
# Each branch is first delayed until its latest unit reaches the target, and then each gate's registers and the
# slice pins are brought to theirs.
set groups {}
dict for {net pins} $branches {
  lappend groups $net $target_insertion [list latest_unit [dict get $branch_units $net]] \
    [list delay_branch BUFx8_ASAP7_75t_L -load_pins [dict get $branch_loads $net]]
}
set padded [pad_to_targets $groups 4]

set fine_groups {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set output [get_nets -of_objects [get_pins -of_objects $gate -filter "direction==output"]]
  set pins [register_pins $output]
  if {![llength $pins] || [arrival [lindex $pins 0]] eq ""} continue
  lappend fine_groups $gate $target_insertion [list mean_arrival $pins] \
    [list delay_branch BUFx4_ASAP7_75t_L -net $output]
}
# A branch's own registers, beside its gates, are brought to the target as a group of their own: the branch's
# delay stops at its latest unit, and on the third build's tree that left ten registers of lane 23 90 ps early.
dict for {net pins} $branch_direct {
  if {![llength $pins] || [llength $pins] == [llength [dict get $branches $net]]} continue
  lappend fine_groups "direct $net" $target_insertion [list mean_arrival $pins] \
    [list delay_branch BUFx4_ASAP7_75t_L -load_pins $pins]
}
# The slice pins lie within 2 ps of each other, so their delay goes ahead of the whole slice trunk, in buffers as
# strong as the trunk's. One BUFx4 chain a pin, at the far end of the half column's wire, took them 20 ps past
# their target on the third build's tree.
proc slice_mean {} {
  return [mean_arrival [slice_pins]]
}
lappend fine_groups slices $slice_pin_target slice_mean \
  [list delay_branch BUFx12_ASAP7_75t_L -load_pins [get_pins clkbuf_slices_0/A]]
incr padded [pad_to_targets $fine_groups 4]
utl::info FLW 35 "delay buffers: $shared shared, $tree ahead of the register trees, $padded on branches, gates\
  and slice pins"

# TRUNK NETS
# A leaf net clocks a register. Every other clock net is a trunk net, and that includes nets into clock gates and
# into the slice clock pins, whose trees go on behind them. Trunk nets get double spacing on M6 and M7.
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

# Only trunk nets longer than 20 um get the rule. The short nets between delay buffers are too many for the global
# router to give each a double track on its clock layers, and they gain little from it.
create_ndr -name clock_trunk -spacing {M6 0.064 M7 0.064} -width {M6 0.032 M7 0.032}
set trunk_count 0
set ruled_count 0
set leaf_count 0
set ruled_length [ord::microns_to_dbu 20.0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  if {[is_leaf $net]} {
    incr leaf_count
    continue
  }
  incr trunk_count
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $ruled_length} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr ruled_count
  }
}
utl::info FLW 32 "$trunk_count trunk nets, $ruled_count of them with the double-spacing rule, $leaf_count leaf nets"

# PADDING
# Every master with five or more signal pins, scan flops included, gets one site on each side.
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
detailed_placement

# TIMING REPAIR
# As at placement, the test inputs lose their case analysis for repair_design, so that their trees are repaired for
# shift too.
estimate_parasitics -placement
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
repair_design
dict for {name value} $held_inputs {
  set_case_analysis $value [get_ports $name]
}
repair_timing -setup -verbose

# LEGALIZATION AND HOLD
# Legalization moves the delay buffers off the drivers that they stand on, so the branches, gates and slice pins
# are brought back to their targets once more before hold is repaired. The kit's delay cells (HB*xp67) repair hold
# with about half the cells that plain buffers take, so the platform's bar on *xp* cells is lifted for the hold
# repair alone.
detailed_placement
set padded [pad_to_targets [concat $groups $fine_groups] 2]
utl::info FLW 38 "$padded delay buffers after legalization"
estimate_parasitics -placement
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -verbose
set_dont_use $delay_cells
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/reports/cts_check_placement.rpt
global_connect

# CLOCK REPORT
write_db $build_dir/cts.odb
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_values [lsort -real [lmap pin [all_register_pins] {arrival $pin}]]
set slice_values {}
foreach pin [slice_pins] {
  lappend slice_values [arrival $pin]
}
set report $build_dir/reports/cts_clock.rpt
set channel [open $report w]
puts $channel [format "SS registers %5d pins  min %6.1f  mean %6.1f  max %6.1f ps" [llength $register_values] \
  [lindex $register_values 0] [expr {[tcl::mathop::+ {*}$register_values] / [llength $register_values]}] \
  [lindex $register_values end]]
puts $channel [format "SS slice pins %4d pins  min %6.1f  max %6.1f ps, target %.1f (595 less %.1f inside the slice)" \
  [llength $slice_values] [tcl::mathfunc::min {*}$slice_values] [tcl::mathfunc::max {*}$slice_values] \
  $slice_pin_target $slice_insertion]
foreach pin [slice_pins] value $slice_values {
  puts $channel [format "  %-28s %6.1f ps, %6.1f ps flat" [get_full_name $pin] $value \
    [expr {$value + $slice_insertion}]]
}
close $channel
tee -file $report -append {report_clock_skew -setup -digits 1}
tee -file $report -append {report_clock_skew -hold -digits 1}

# REPORTS
set report $build_dir/reports/cts.rpt
file delete $report
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
tee -file $report -append {report_design_area}
tee -file $report -append -quiet {report_cell_usage}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -digits 1}
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 900 $build_dir/reports/cts.png
