set build_dir $::env(BUILD_DIR)
set level $::env(LEVEL)
set pass [expr {[info exists ::env(CLOCK_PASS)] ? $::env(CLOCK_PASS) : "stage"}]

# LAYERS
# The level's script names the trunk layers, the layers blocked below them in the trunk rounds, the layers
# blocked above the leaves in the leaf pass, and the top layer of the detailed router.
set route_range M2-$route_top
set trunk_text "[lindex $trunk_layers 0] and [lindex $trunk_layers end]"

# CLOCK NETS
# Traced from the clock ports through buffers, inverters and clock gates, as the rule check traces them. A net
# that clocks a register or an SRAM is a leaf net, and every other one is a trunk net, a net into a hardened
# block's clock pin included.
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]}]
}

proc clock_nets {block} {
  set kinds {}
  set frontier [lmap port $::clock_ports {[$block findBTerm $port] getNet}]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {[dict exists $kinds $net]} continue
    set kind trunk
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] && [$master getName] in $::hardened_blocks} continue
      if {!([is_repeater $master] || ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"))} {
        set kind leaf
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
    dict set kinds $net $kind
  }
  return $kinds
}

proc nets_of_kind {kinds kind} {
  set nets {}
  dict for {net net_kind} $kinds {
    if {$net_kind eq $kind && [$net getITermCount] + [$net getBTermCount] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# WIRE COUNT
# Segments and vias of a set of nets, by layer, so that a later stage can show that it kept them.
proc wire_count {nets} {
  set counts {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict incr counts unrouted
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
          || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set previous ""
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne "" && $point ne $previous} {
          dict incr counts $layer
        }
        set previous $point
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        dict incr counts via
      }
    }
  }
  return [lsort -stride 2 -index 0 $counts]
}

# CLOCK CELL SPACING
# Pins of the clock tree cells often stand closer than their windows can be cut apart, so each cell with a trunk
# pin is moved, where needed, to the nearest free site at which every one of its trunk pins is at least 0.3 um
# from those of the cells already placed and has a landing clear of the supply straps. A cell with no such
# site within 60 sites and 6 rows is searched for again within 240 sites and 16 rows, if its pins have no
# landing where it stands. A moved cell keeps one free site on each side and takes its new row's orientation, so
# the placement stays legal and the padding rule holds. A cell that stays keeps its orientation, and its pins are
# checked as they stand.
proc trunk_pin_boxes {inst trunk_set x y orient} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {![dict exists $trunk_set [$iterm getNet]]} continue
    set box [[$iterm getMTerm] getBBox]
    set left [$box xMin]
    set right [$box xMax]
    set bottom [$box yMin]
    set top [$box yMax]
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
    }
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
    }
    lappend boxes [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
  }
  return $boxes
}

# Trunk pins already placed are kept in buckets of 1 um, so each candidate site is compared with its
# neighbourhood only.
proc bucket_range {box margin} {
  lassign $box left bottom right top
  set size [ord::microns_to_dbu 1.0]
  return [list [expr {($left - $margin) / $size}] [expr {($bottom - $margin) / $size}] \
    [expr {($right + $margin) / $size}] [expr {($top + $margin) / $size}]]
}

proc add_placed {placed_name boxes} {
  upvar $placed_name placed
  foreach box $boxes {
    lassign [bucket_range $box 0] first_x first_y last_x last_y
    for {set x $first_x} {$x <= $last_x} {incr x} {
      for {set y $first_y} {$y <= $last_y} {incr y} {
        dict lappend placed $x,$y $box
      }
    }
  }
}

proc clear_of {boxes placed spacing} {
  foreach box $boxes {
    lassign $box left bottom right top
    lassign [bucket_range $box $spacing] first_x first_y last_x last_y
    for {set x $first_x} {$x <= $last_x} {incr x} {
      for {set y $first_y} {$y <= $last_y} {incr y} {
        if {![dict exists $placed $x,$y]} continue
        foreach other [dict get $placed $x,$y] {
          lassign $other other_left other_bottom other_right other_top
          if {max($other_left - $right, $left - $other_right, $other_bottom - $top, $bottom - $other_top) < $spacing} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# A cell keeps to its side of every hardened block's lower and upper edge. At the top that keeps the stream
# port's cells in the south strip and every other cell out of it, as the floorplan's exclusive region did.
proc band_of {y edges} {
  set band 0
  foreach edge $edges {
    incr band [expr {$y >= $edge}]
  }
  return $band
}

# A trunk pin under a pair of supply straps can have no landing in its window on the strap layer, and the router
# then drops its via into the gap between the straps, within their wide-metal spacing. On each strap layer
# every trunk pin therefore needs a track within 0.1 um of its pin shapes that stands more than the straps'
# spacing from them. A track at exactly that spacing does not count, because the router was seen to leave its
# via in the gap beside one. For each layer the keep-outs hold {low high first last}: the centre lines barred
# across the layer's direction, and the strap's extent along it.
proc strap_keepouts {block layers} {
  set keepouts {}
  set size [ord::microns_to_dbu 1.0]
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    set bins {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} continue
          set width [expr {$horizontal ? [$box getDY] : [$box getDX]}]
          set keep [expr {[$layer getSpacing $width 0] + [$layer getWidth] / 2}]
          if {$horizontal} {
            set keepout [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}] [$box xMin] [$box xMax]]
          } else {
            set keepout [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}] [$box yMin] [$box yMax]]
          }
          lassign $keepout low high
          for {set bin [expr {$low / $size}]} {$bin <= $high / $size} {incr bin} {
            dict lappend bins $bin $keepout
          }
        }
      }
    }
    dict set keepouts $name [list $horizontal $tracks $bins]
  }
  return $keepouts
}

# The windows of two trunk pins of one cell are cut back between them, as the trunk rounds cut them, so a
# landing on the far side of the cut does not count. A landing also keeps the clearance from every window edge,
# since the obstruction outside counts as wide metal (0.072 um on M5) and the VIA56 landing on M5 reaches
# 0.027 um along the track.
proc clear_of_straps {boxes keepouts reach window strip clearance} {
  set size [ord::microns_to_dbu 1.0]
  foreach box $boxes {
    lassign $box left bottom right top
    lassign [list [expr {$left - $window}] [expr {$bottom - $window}] [expr {$right + $window}] \
      [expr {$top + $window}]] limit_left limit_bottom limit_right limit_top
    foreach other $boxes {
      lassign $other other_left other_bottom other_right other_top
      set dx [expr {max($other_left - $right, $left - $other_right)}]
      set dy [expr {max($other_bottom - $top, $bottom - $other_top)}]
      if {max($dx, $dy) <= $strip || max($dx, $dy) >= 2 * $window + $strip} continue
      if {$dx >= $dy && $right < $other_left} {
        set limit_right [expr {min($limit_right, ($right + $other_left) / 2 - $strip / 2)}]
      } elseif {$dx >= $dy} {
        set limit_left [expr {max($limit_left, ($other_right + $left) / 2 + $strip / 2)}]
      } elseif {$top < $other_bottom} {
        set limit_top [expr {min($limit_top, ($top + $other_bottom) / 2 - $strip / 2)}]
      } else {
        set limit_bottom [expr {max($limit_bottom, ($other_top + $bottom) / 2 + $strip / 2)}]
      }
    }
    dict for {name keepout} $keepouts {
      lassign $keepout horizontal tracks bins
      if {$horizontal} {
        set low [expr {max($bottom - $reach, $limit_bottom + $clearance)}]
        set high [expr {min($top + $reach, $limit_top - $clearance)}]
        lassign [list $left $right] first last
      } else {
        set low [expr {max($left - $reach, $limit_left + $clearance)}]
        set high [expr {min($right + $reach, $limit_right - $clearance)}]
        lassign [list $bottom $top] first last
      }
      set barred {}
      for {set bin [expr {$low / $size}]} {$bin <= $high / $size} {incr bin} {
        if {![dict exists $bins $bin]} continue
        foreach strap [dict get $bins $bin] {
          lassign $strap keep_low keep_high keep_first keep_last
          if {$keep_first <= $last && $keep_last >= $first} {
            lappend barred [list $keep_low $keep_high]
          }
        }
      }
      set index [expr {max(0, [lsearch -sorted -integer -bisect $tracks $low])}]
      set landing 0
      for {} {$index < [llength $tracks] && [lindex $tracks $index] <= $high} {incr index} {
        set line [lindex $tracks $index]
        if {$line < $low} continue
        set landing 1
        foreach span $barred {
          if {$line >= [lindex $span 0] && $line <= [lindex $span 1]} {
            set landing 0
            break
          }
        }
        if {$landing} break
      }
      if {!$landing} {
        return 0
      }
    }
  }
  return 1
}

proc space_clock_cells {block trunks spacing keepouts {only {}}} {
  set trunk_set {}
  set cells {}
  foreach net $trunks {
    dict set trunk_set $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        dict set cells $inst 1
      }
    }
  }
  # Given a list of cells that may move, as the top's ECO gives it, every other cell's trunk pins stay as they stand.
  set standing {}
  if {[dict size $only]} {
    foreach inst [dict keys $cells] {
      if {![dict exists $only $inst]} {
        lappend standing $inst
        dict unset cells $inst
      }
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set first_row [lindex [$block getRows] 0]
  set site [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  set taken {}
  set edges {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      if {[[$inst getMaster] getName] in $::hardened_blocks} {
        lappend edges [$box yMin] [$box yMax]
      }
      continue
    }
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }

  # Trunk pins of the hardened blocks and the ports stay where they are.
  set placed {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        add_placed placed [list [box_list [$iterm getBBox]]]
      }
    }
    foreach bterm [$net getBTerms] {
      add_placed placed [list [box_list [$bterm getBBox]]]
    }
  }
  foreach inst $standing {
    lassign [$inst getLocation] x y
    add_placed placed [trunk_pin_boxes $inst $trunk_set $x $y [$inst getOrient]]
  }
  set reach [ord::microns_to_dbu 0.1]
  set window [ord::microns_to_dbu 0.4]
  set strip [ord::microns_to_dbu 0.03]
  set clearance [ord::microns_to_dbu 0.1]
  set moved 0
  set stuck 0
  set far 0
  foreach inst [dict keys $cells] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [expr {[$box xMax] - $x0}]
    set band [band_of $y0 $edges]
    set found ""
    set own [trunk_pin_boxes $inst $trunk_set $x0 $y0 [$inst getOrient]]
    foreach {steps rows_away} {60 6 240 16} {
      if {$found ne "" || ($steps > 60 && [clear_of_straps $own $keepouts $reach $window $strip $clearance])} break
      for {set step 0} {$step <= $steps && $found eq ""} {incr step} {
        set candidates {}
        for {set row_step -$rows_away} {$row_step <= $rows_away} {incr row_step} {
          set y [expr {$y0 + $row_step * $row_height}]
          if {![dict exists $rows $y] || [band_of $y $edges] != $band} continue
          foreach offset [lsort -unique [list $step [expr {-$step}]]] {
            lappend candidates [list [expr {$step * $site + abs($row_step) * $row_height}] \
              [expr {$x0 + $offset * $site}] $y]
          }
        }
        foreach candidate [lsort -integer -index 0 $candidates] {
          lassign $candidate - x y
          set orient ""
          foreach segment [dict get $rows $y] {
            lassign $segment left right row_orient
            if {$x >= $left && $x + $width <= $right} {
              set orient $row_orient
            }
          }
          if {$orient eq ""} continue
          if {$x == $x0 && $y == $y0} {
            set orient [$inst getOrient]
          }
          set free 1
          foreach other [dict get $taken $y] {
            lassign $other left right other_inst
            if {$other_inst ne $inst && $x < $right + $site && $x + $width > $left - $site} {
              set free 0
              break
            }
          }
          if {!$free} continue
          set boxes [trunk_pin_boxes $inst $trunk_set $x $y $orient]
          if {[clear_of $boxes $placed $spacing] && [clear_of_straps $boxes $keepouts $reach $window $strip $clearance]} {
            set found [list $x $y $orient $boxes]
            break
          }
        }
      }
      if {$found ne "" && $steps > 60} {
        incr far
      }
    }
    if {$found eq ""} {
      incr stuck
      add_placed placed [trunk_pin_boxes $inst $trunk_set $x0 $y0 [$inst getOrient]]
      continue
    }
    lassign $found x y orient boxes
    if {$x != $x0 || $y != $y0} {
      dict set taken $y0 [lsearch -all -inline -not -index 2 [dict get $taken $y0] $inst]
      dict lappend taken $y [list $x [expr {$x + $width}] $inst]
      $inst setOrient $orient
      $inst setLocation $x $y
      incr moved
    }
    add_placed placed $boxes
  }
  return [list [dict size $cells] $moved $stuck $far]
}

# PIN WINDOWS
# Every pin of a trunk net gets a window of its pin shapes plus 0.4 um, and the layers below the trunk layers
# are blocked outside the windows, so a trunk wire can leave them only inside the rule's 0.5 um of pin access.
# Windows of two pins, of the same cell or of two cells, are cut back to a blocked strip between them. A merged
# window would let one net reach through the other pin's window, out of reach of its own pins.
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [box_list [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [box_list [$bterm getBBox]]
  }
  return $boxes
}

proc pin_windows {nets reach strip} {
  set pins {}
  foreach net $nets {
    foreach box [pin_boxes $net] {
      lappend pins [list $net {*}$box]
    }
  }
  set pins [lsort -integer -index 1 $pins]
  set windows {}
  foreach pin $pins {
    lassign $pin - left bottom right top
    lappend windows [list [expr {$left - $reach}] [expr {$bottom - $reach}] [expr {$right + $reach}] \
      [expr {$top + $reach}]]
  }

  set count [llength $pins]
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $pins $first] - left bottom right top
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $pins $second] - other_left other_bottom other_right other_top
      if {$other_left - $right >= 2 * $reach + $strip} break
      set dx [expr {max($other_left - $right, $left - $other_right)}]
      set dy [expr {max($other_bottom - $top, $bottom - $other_top)}]
      if {max($dx, $dy) <= $strip || max($dx, $dy) >= 2 * $reach + $strip} continue
      lassign [lindex $windows $first] a_left a_bottom a_right a_top
      lassign [lindex $windows $second] b_left b_bottom b_right b_top
      if {$dx >= $dy} {
        if {$right < $other_left} {
          set middle [expr {($right + $other_left) / 2}]
          set a_right [expr {min($a_right, $middle - $strip / 2)}]
          set b_left [expr {max($b_left, $middle + $strip / 2)}]
        } else {
          set middle [expr {($other_right + $left) / 2}]
          set b_right [expr {min($b_right, $middle - $strip / 2)}]
          set a_left [expr {max($a_left, $middle + $strip / 2)}]
        }
      } else {
        if {$top < $other_bottom} {
          set middle [expr {($top + $other_bottom) / 2}]
          set a_top [expr {min($a_top, $middle - $strip / 2)}]
          set b_bottom [expr {max($b_bottom, $middle + $strip / 2)}]
        } else {
          set middle [expr {($other_top + $bottom) / 2}]
          set b_top [expr {min($b_top, $middle - $strip / 2)}]
          set a_bottom [expr {max($a_bottom, $middle + $strip / 2)}]
        }
      }
      lset windows $first [list $a_left $a_bottom $a_right $a_top]
      lset windows $second [list $b_left $b_bottom $b_right $b_top]
    }
  }
  set tagged {}
  foreach pin $pins window $windows {
    lappend tagged [list [lindex $pin 0] {*}$window]
  }
  return $tagged
}

# Windows as {net left bottom right top}, the boxes of some nets alone.
proc windows_of {tagged {nets ""}} {
  set boxes {}
  foreach window $tagged {
    if {$nets eq "" || [dict exists $nets [lindex $window 0]]} {
      lappend boxes [lrange $window 1 4]
    }
  }
  return $boxes
}

# The die outside the windows as rectangles, by horizontal bands between window edges. A rectangle that
# continues unchanged into the next band is extended instead of repeated.
proc outside_windows {die windows} {
  lassign $die die_left die_bottom die_right die_top
  set edges {}
  foreach window $windows {
    lassign $window - bottom - top
    if {$bottom > $die_bottom && $bottom < $die_top} { lappend edges $bottom }
    if {$top > $die_bottom && $top < $die_top} { lappend edges $top }
  }
  set edges [lsort -integer -unique [concat $die_bottom $edges $die_top]]
  set windows [lsort -integer -index 1 $windows]

  set done {}
  set open {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set bottom [lindex $edges $index]
    set top [lindex $edges [expr {$index + 1}]]
    set spans {}
    foreach window $windows {
      lassign $window left window_bottom right window_top
      if {$window_bottom >= $top} break
      if {$window_top > $bottom} {
        lappend spans [list $left $right]
      }
    }
    set gaps {}
    set x $die_left
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span left right
      if {$left > $x} {
        lappend gaps [list $x $left]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < $die_right} {
      lappend gaps [list $x $die_right]
    }
    set next {}
    foreach gap $gaps {
      if {[dict exists $open $gap]} {
        dict set next $gap [dict get $open $gap]
        dict unset open $gap
      } else {
        dict set next $gap $bottom
      }
    }
    dict for {gap start} $open {
      lappend done [list [lindex $gap 0] $start [lindex $gap 1] $bottom]
    }
    set open $next
  }
  dict for {gap start} $open {
    lappend done [list [lindex $gap 0] $start [lindex $gap 1] $die_top]
  }
  return $done
}

# M2 to the layer below the trunks blocked outside the windows, and the signal access points near them kept free.
proc block_outside {block layers windows access trunks} {
  set die [$block getDieArea]
  set rectangles [outside_windows [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $windows]
  set obstructions {}
  foreach layer $layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    foreach rectangle $rectangles {
      lappend obstructions [odb::dbObstruction_create $block $tech_layer {*}$rectangle]
    }
  }
  lappend obstructions {*}[reserve_access $block $access $trunks $windows]
  return $obstructions
}

# FIXED WIRES
# The detailed router takes a net as fixed, and never rips it up, when the first path of its wire is FIXED. Each
# clock wire therefore gets a first path of one point, FIXED, ahead of its own paths, which are copied unchanged.
# The net itself stays ROUTED, which the global router takes as a net that is already routed.
proc fix_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      if {[$decoder getWireType] eq "FIXED"} return
      set layer [$decoder getLayer]
    }
  }
  set fixed [odb::dbWire_create [$net getBlock]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $fixed
  $encoder newPath $layer FIXED
  $encoder addPoint {*}[lrange [$decoder getPoint] 0 1]
  $encoder end
  $fixed append $wire
  $wire detach
  $fixed attach $net
  odb::dbWire_destroy $wire
  $net setWireType ROUTED
}

# WIRE SHAPES
# Segments and via metal of a net's wire, as {layer left bottom right top}.
proc wire_shapes {net} {
  set shapes {}
  if {[$net getWire] eq "NULL"} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
      set previous [expr {$opcode == $odb::dbWireDecoder_JUNCTION ? [lrange [$decoder getPoint] 0 1] : ""}]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $point ne $previous} {
        set half [expr {[$layer getWidth] / 2}]
        lassign $previous x0 y0
        lassign $point x1 y1
        lappend shapes [list [$layer getName] [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $previous x y
      foreach box [$via getBoxes] {
        set via_layer [$box getTechLayer]
        if {$via_layer eq "NULL" || [$via_layer getType] ne "ROUTING"} continue
        lappend shapes [list [$via_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
    }
  }
  return $shapes
}

# OFF-LAYER SHAPES
# Segments and via metal of a net off its layers that lie beyond the rule's reach of every pin of the net.
proc off_layer_shapes {net layers reach} {
  set pins {}
  foreach box [pin_boxes $net] {
    lassign $box left bottom right top
    lappend pins [list [expr {$left - $reach}] [expr {$bottom - $reach}] [expr {$right + $reach}] [expr {$top + $reach}]]
  }
  set off {}
  foreach shape [wire_shapes $net] {
    lassign $shape layer left bottom right top
    if {$layer in $layers} continue
    set near 0
    foreach pin $pins {
      lassign $pin pin_left pin_bottom pin_right pin_top
      if {$left >= $pin_left && $bottom >= $pin_bottom && $right <= $pin_right && $top <= $pin_top} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend off $shape
    }
  }
  return $off
}

# SIGNAL PIN ACCESS
# The clock wires go on FIXED, and the route stage can reach a signal pin whose access points all lie under
# them only through a short. The pins pass writes the router's preferred access point of every pin on M1, and
# while clock nets are routed each signal point is kept free on M2: the via's landing with one M3 pitch of
# track on either side, or the landing alone where the longer box would come within end-of-line spacing of a
# clock pin's landing or a trunk wire. A point that not even the landing leaves clear is left open.
# An access point is stored as an offset from the instance's lower left corner, already in the instance's
# orientation.
proc access_point {inst ap} {
  lassign [$ap getPoint] u v
  set box [$inst getBBox]
  return [list [expr {[$box xMin] + $u}] [expr {[$box yMin] + $v}]]
}

proc read_access {file} {
  set access [dict create signal {} clock {}]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 3} {
      lassign $line kind x y
      dict lappend access $kind [list $x $y]
    }
  }
  close $channel
  return $access
}

# The M2 enclosure of the kit's VIA12, 0.028 by 0.018 um.
proc landing {point} {
  lassign $point x y
  set half_x [ord::microns_to_dbu 0.014]
  set half_y [ord::microns_to_dbu 0.009]
  return [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
}

proc add_to_rows {rows_name box row_height} {
  upvar $rows_name rows
  lassign $box - bottom - top
  for {set row [expr {$bottom / $row_height}]} {$row <= $top / $row_height} {incr row} {
    dict lappend rows $row $box
  }
}

proc clear_in_rows {rows box row_height clear_x clear_y} {
  lassign $box left bottom right top
  set left [expr {$left - $clear_x}]
  set right [expr {$right + $clear_x}]
  set bottom [expr {$bottom - $clear_y}]
  set top [expr {$top + $clear_y}]
  for {set row [expr {$bottom / $row_height}]} {$row <= $top / $row_height} {incr row} {
    if {![dict exists $rows $row]} continue
    foreach other [dict get $rows $row] {
      lassign $other other_left other_bottom other_right other_top
      if {$left < $other_right && $right > $other_left && $bottom < $other_top && $top > $other_bottom} {
        return 0
      }
    }
  }
  return 1
}

proc access_reservations {access trunks row_height} {
  set track [ord::microns_to_dbu 0.036]
  set clear_x [ord::microns_to_dbu 0.036]
  set clear_y [ord::microns_to_dbu 0.017]
  set taken {}
  foreach point [dict get $access clock] {
    add_to_rows taken [landing $point] $row_height
  }
  foreach net $trunks {
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq "M2"} {
        add_to_rows taken [lrange $shape 1 4] $row_height
      }
    }
  }

  set boxes {}
  set landings 0
  set left_open 0
  foreach point [dict get $access signal] {
    set short [landing $point]
    lassign $short left bottom right top
    set long [list [expr {$left - $track}] $bottom [expr {$right + $track}] $top]
    if {[clear_in_rows $taken $long $row_height $clear_x $clear_y]} {
      lappend boxes $long
    } elseif {[clear_in_rows $taken $short $row_height $clear_x $clear_y]} {
      lappend boxes $short
      incr landings
    } else {
      incr left_open
    }
  }
  return [list $boxes $landings $left_open]
}

# Whether a net's M2 wire lies across a signal pin's landing.
proc covers_access {net signal_rows row_height} {
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "M2" && ![clear_in_rows $signal_rows [lrange $shape 1 4] $row_height 0 0]} {
      return 1
    }
  }
  return 0
}

# In a trunk round M2 is blocked outside the windows anyway, so only the boxes within 0.1 um of a window become
# obstructions. The detailed router sets up every obstruction in each of its tiles, on the whole die.
proc near_windows {boxes windows} {
  set size [ord::microns_to_dbu 1.0]
  set margin [ord::microns_to_dbu 0.1]
  set grid {}
  foreach window $windows {
    lassign $window left bottom right top
    set window [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] \
      [expr {$top + $margin}]]
    lassign [bucket_range $window 0] first_x first_y last_x last_y
    for {set x $first_x} {$x <= $last_x} {incr x} {
      for {set y $first_y} {$y <= $last_y} {incr y} {
        dict lappend grid $x,$y $window
      }
    }
  }
  set near {}
  foreach box $boxes {
    lassign $box left bottom right top
    lassign [bucket_range $box 0] first_x first_y last_x last_y
    set found 0
    for {set x $first_x} {$x <= $last_x && !$found} {incr x} {
      for {set y $first_y} {$y <= $last_y && !$found} {incr y} {
        if {![dict exists $grid $x,$y]} continue
        foreach window [dict get $grid $x,$y] {
          lassign $window window_left window_bottom window_right window_top
          if {$left < $window_right && $right > $window_left && $bottom < $window_top && $top > $window_bottom} {
            set found 1
            break
          }
        }
      }
    }
    if {$found} {
      lappend near $box
    }
  }
  return $near
}

proc reserve_access {block access trunks {windows {}}} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [access_reservations $access $trunks $row_height] boxes landings left_open
  set kept [expr {[llength $boxes] - $landings}]
  if {[llength $windows]} {
    set boxes [near_windows $boxes $windows]
  }
  set m2 [[ord::get_db_tech] findLayer M2]
  set obstructions {}
  foreach box $boxes {
    lappend obstructions [odb::dbObstruction_create $block $m2 {*}$box]
  }
  utl::info FLW 61 "[llength [dict get $access signal]] signal access points: $kept kept free with their track,\
    $landings as the landing alone, $left_open left open, [llength $obstructions] obstructions"
  return $obstructions
}

# ROUND MARKERS
# A marker against the round's own obstructions goes with them and is accepted, when it names no second net and
# lies on a layer that the round blocks. Every other marker is real, those against the reserved M7 tracks among
# them, and is returned as the list of net names that it holds. The report spells a net's name as the database
# does, with its brackets escaped.
proc round_markers {block report blocked_layers} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  foreach {- sources layer} [regexp -all -inline {srcs: ([^\n]*)\n[^\n]*on Layer (\S+)} $text] {
    set names [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] {set name}]]
    if {[string match "*obstruction*" $sources] && [llength $names] <= 1 && $layer in $blocked_layers} continue
    foreach name $names {
      if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 62 "a marker in $report names net $name, which the database does not hold"
      }
    }
    lappend markers $names
  }
  return $markers
}

# ROUND NETS
# A net whose global route runs over another net's window can leave its layers there, and no obstruction can
# bar one net alone from a window. Two waiting nets therefore conflict when a guide of one overlaps a window of
# the other, and a round routes only nets of which no two conflict, those with the fewest conflicts first, which
# puts the most nets into the round. The others lose their guides, so the detailed router leaves them to a later
# round.
proc apart_nets {nets tagged} {
  set size [ord::microns_to_dbu 1.0]
  set grid {}
  foreach window $tagged {
    lassign $window - left bottom right top
    for {set x [expr {$left / $size}]} {$x <= $right / $size} {incr x} {
      for {set y [expr {$bottom / $size}]} {$y <= $top / $size} {incr y} {
        dict lappend grid $x,$y $window
      }
    }
  }
  set conflicts {}
  foreach net $nets {
    dict set conflicts $net {}
  }
  foreach net $nets {
    foreach guide [$net getGuides] {
      lassign [box_list [$guide getBox]] left bottom right top
      for {set x [expr {$left / $size}]} {$x <= $right / $size} {incr x} {
        for {set y [expr {$bottom / $size}]} {$y <= $top / $size} {incr y} {
          if {![dict exists $grid $x,$y]} continue
          foreach window [dict get $grid $x,$y] {
            lassign $window other window_left window_bottom window_right window_top
            if {$other ne $net && $left < $window_right && $right > $window_left && $bottom < $window_top
                && $top > $window_bottom} {
              dict set conflicts $net $other 1
              dict set conflicts $other $net 1
            }
          }
        }
      }
    }
  }

  set order [lsort -integer -increasing -index 1 [lmap net $nets {list $net [dict size [dict get $conflicts $net]]}]]
  set chosen {}
  set barred {}
  set pairs 0
  foreach entry $order {
    set net [lindex $entry 0]
    incr pairs [lindex $entry 1]
    if {[dict exists $barred $net]} continue
    dict set chosen $net 1
    foreach other [dict keys [dict get $conflicts $net]] {
      dict set barred $other 1
    }
  }
  return [list $chosen [expr {$pairs / 2}]]
}

if {$pass eq "space"} {
  # SPACING PASS
  read_db $build_dir/cts.odb
  set block [ord::get_db_block]
  set trunks [nets_of_kind [clock_nets $block] trunk]

  # The level's script may give the trunk nets that carry the clock tree's spacing rule a rule of its own. The
  # database keeps it, so the trunk rounds and the route stage both route to it.
  if {[llength $trunk_rule]} {
    create_ndr -name clock_trunk_route {*}$trunk_rule
    set tree_rule [$block findNonDefaultRule clock_trunk]
    set route_rule [$block findNonDefaultRule clock_trunk_route]
    set ruled 0
    foreach net $trunks {
      if {$tree_rule ne "NULL" && [$net getNonDefaultRule] eq $tree_rule} {
        $net setNonDefaultRule $route_rule
        incr ruled
      }
    }
    utl::info FLW 63 "$ruled trunk nets moved from the clock tree's spacing rule to clock_trunk_route ($trunk_rule)"
  }

  set keepouts [strap_keepouts $block $strap_layers]
  lassign [space_clock_cells $block $trunks [ord::microns_to_dbu 0.3] $keepouts] cells moved stuck far
  utl::info FLW 58 "$cells clock cells, $moved moved apart, $stuck without a free site in reach, $far moved up to\
    240 sites and 16 rows for a landing clear of the straps"
  check_placement -verbose -report_file_name $build_dir/reports/clock_check_placement.rpt
  write_db $build_dir/clock_spaced.odb
  exit
}

if {$pass eq "eco_space"} {
  # ECO SPACING PASS
  # The top's ECO adds clock buffers and moves or resizes clock cells, and placement legalizes them without regard
  # to the landings of their trunk pins: in the build of commit 7076afa a new delay buffer's input pin stood under a
  # VDD strap, and its trunk wire came out 0.024 um from the strap on M5. The ECO calls this pass on its database of
  # the clock rounds, before the pins pass. It moves, as the spacing pass does, every clock buffer or inverter whose
  # nets are all clock nets without wire (the nets that the ECO changed), and keeps every other cell where it stands.
  read_db $build_dir/clock_spaced.odb
  set block [ord::get_db_block]
  set kinds [clock_nets $block]
  set trunks [nets_of_kind $kinds trunk]
  set movable {}
  foreach net $trunks {
    if {[$net getWire] ne "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![is_repeater [$inst getMaster]]} continue
      set unrouted_clock 1
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net isSpecial]} continue
        if {![dict exists $kinds $other_net] || [$other_net getWire] ne "NULL"} {
          set unrouted_clock 0
        }
      }
      if {$unrouted_clock} {
        dict set movable $inst 1
      }
    }
  }
  set keepouts [strap_keepouts $block $strap_layers]
  lassign [space_clock_cells $block $trunks [ord::microns_to_dbu 0.3] $keepouts $movable] cells moved stuck far
  utl::info FLW 71 "ECO spacing: $cells clock cells on changed trunk nets, $moved moved apart, $stuck without a free site\
    in reach, $far moved up to 240 sites and 16 rows for a landing clear of the straps"
  check_placement -verbose -report_file_name $build_dir/reports/clock_check_placement.rpt
  write_db $build_dir/clock_spaced.odb
  exit
}

if {$pass eq "pins"} {
  # PINS PASS
  # The router's own access points, found with fill in place where the route stage places it first.
  read_db $build_dir/clock_spaced.odb
  set block [ord::get_db_block]
  set kinds [clock_nets $block]
  if {$fill_before_route} {
    filler_placement $fill_cells
  }
  set_routing_layers -signal $route_range -clock $route_range
  pin_access
  set channel [open $build_dir/clock_access.txt w]
  set counts [dict create signal 0 clock 0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set kind [expr {[dict exists $kinds $net] ? "clock" : "signal"}]
      foreach ap [$iterm getPrefAccessPoints] {
        if {[[$ap getLayer] getName] ne "M1"} continue
        puts $channel "$kind [access_point $inst $ap]"
        dict incr counts $kind
      }
    }
  }
  close $channel
  utl::info FLW 60 "pins pass: [dict get $counts signal] signal and [dict get $counts clock] clock access points on M1"
  exit
}

if {$pass eq "trunk"} {
  # TRUNK ROUNDS
  # Each round routes the waiting trunk nets of which no two conflict, and the last round routes every net that
  # still waits. A net left with shapes off its layers out of reach of its pins, or with M2 across a signal pin's
  # access point, is torn up and routed again in a later round, and so is one net of each real marker, with
  # windows at the pins of that round's nets only and the wires of the others FIXED.
  set round $::env(CLOCK_ROUND)
  set last [expr {$round == $::env(CLOCK_ROUNDS)}]
  read_db $build_dir/[expr {$round == 1 ? "clock_spaced.odb" : "clock_trunk.odb"}]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set kinds [clock_nets $block]
  set trunks [nets_of_kind $kinds trunk]
  set access [read_access $build_dir/clock_access.txt]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set signal_rows {}
  foreach point [dict get $access signal] {
    add_to_rows signal_rows [landing $point] $row_height
  }

  set waiting {}
  foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
      lappend waiting $net
    } else {
      fix_wire $net
    }
  }

  # A FIXED net torn up for another net's marker waits, until the last round, for that net to have its wire, so
  # that the other net, which may carry the wider spacing rule, lands first and the FIXED one routes around it.
  set deferred {}
  foreach net $waiting {
    set property [odb::dbStringProperty_find $net clock_route_after]
    if {$property eq "NULL"} continue
    set pending 0
    foreach name [$property getValue] {
      set cause [$block findNet $name]
      if {$cause ne "NULL" && [$cause getWire] eq "NULL"} {
        set pending 1
      }
    }
    if {$pending && !$last} {
      dict set deferred $net 1
    } else {
      odb::dbProperty_destroy $property
    }
  }

  set tagged [pin_windows $waiting [ord::microns_to_dbu 0.4] [ord::microns_to_dbu 0.03]]
  set obstructions [block_outside $block $below_trunks [windows_of $tagged] $access $trunks]

  # The trunk nets are global routed on their own layers, with pin access below them at their own pins alone.
  # Given M2 upwards, the router also took the capacity of other nets' windows and led trunk wires through them.
  # The level's script may keep a layer above the detailed router's range in the global router's, with no
  # capacity, and name default vias for it (flow/route_top.tcl gives the reason).
  set_routing_layers -signal M2-$global_top -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
  foreach layer $empty_layers {
    set_global_routing_layer_adjustment $layer 1.0
  }
  set properties [lmap name $default_vias {odb::dbStringProperty_create [$tech findVia $name] OR_DEFAULT 1}]
  foreach net $waiting {
    grt::add_net_to_route $net
  }
  global_route -congestion_iterations 50 -verbose
  foreach property $properties {
    odb::dbProperty_destroy $property
  }

  # The first round routes every trunk net. From the second on, nets left for a later round lose their guides and
  # their windows close.
  set routed $waiting
  set pairs 0
  set chosen {}
  if {$round > 1 && !$last} {
    set free {}
    foreach net $waiting {
      if {![dict exists $deferred $net]} {
        lappend free $net
      }
    }
    lassign [apart_nets $free $tagged] chosen pairs
    set routed {}
    foreach net $waiting {
      if {[dict exists $chosen $net]} {
        lappend routed $net
      } else {
        $net clearGuides
      }
    }
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    set obstructions [block_outside $block $below_trunks [windows_of $tagged $chosen] $access $trunks]
  }
  utl::info FLW 64 "trunk round $round: [llength $routed] of [llength $waiting] waiting nets routed, $pairs\
    conflicting pairs, [dict size $deferred] nets waiting for a net that they were torn up for"

  # The obstructions count as wide metal, 0.072 um from M4 wires, so some window edges keep markers that no
  # iteration clears. The first and the last round stop after six iterations, the others after four. A net
  # still in a marker then goes on to the next round, and the router's stubborn-tile iteration took 7 to 12
  # minutes and up to 22 GB in the earlier rounds.
  set_routing_layers -signal $route_range -clock $route_range
  set drc_report $build_dir/reports/clock_trunk_${round}_drc.rpt
  set iterations [expr {$round == 1 || $last ? 6 : 4}]
  detailed_route -droute_end_iter $iterations -output_drc $drc_report -verbose 1
  set markers [detailed_route_num_drvs]
  set real [round_markers $block $drc_report $below_trunks]

  set torn {}
  set partners {}
  set trunk_set {}
  foreach net $trunks {
    dict set trunk_set $net 1
  }
  set off_count 0
  set covering 0
  set by_name {}
  # Off-layer shapes are listed with the net whose window holds them, if any.
  set window_grid {}
  foreach window $tagged {
    lassign $window owner left bottom right top
    if {[dict exists $chosen $owner] || $round == 1 || $last} {
      add_placed window_grid [list [list $left $bottom $right $top $owner]]
    }
  }
  set channel [open $build_dir/reports/clock_trunk_${round}_off.rpt w]
  foreach net $routed {
    dict set by_name [$net getName] $net
    set shapes [off_layer_shapes $net $trunk_layers [ord::microns_to_dbu 0.5]]
    foreach shape $shapes {
      lassign $shape layer left bottom right top
      set holder -
      lassign [bucket_range [lrange $shape 1 4] 0] first_x first_y last_x last_y
      for {set x $first_x} {$x <= $last_x} {incr x} {
        for {set y $first_y} {$y <= $last_y} {incr y} {
          if {![dict exists $window_grid $x,$y]} continue
          foreach window [dict get $window_grid $x,$y] {
            lassign $window window_left window_bottom window_right window_top owner
            if {$owner ne $net && $left < $window_right && $right > $window_left && $bottom < $window_top
                && $top > $window_bottom} {
              set holder [$owner getName]
            }
          }
        }
      }
      puts $channel [format "%s %s %.3f %.3f %.3f %.3f %s" [$net getName] $layer [ord::dbu_to_microns $left] \
        [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $right] [ord::dbu_to_microns $top] $holder]
    }
    set off [llength $shapes]
    incr off_count $off
    set covers [covers_access $net $signal_rows $row_height]
    incr covering $covers
    if {$off || $covers} {
      dict set torn $net 1
    }
  }

  close $channel

  # Of two nets of this round in one marker, the one with the smaller pin box goes.
  foreach names $real {
    set candidates {}
    foreach name $names {
      if {[dict exists $by_name $name]} {
        set net [dict get $by_name $name]
        set box [$net getTermBBox]
        lappend candidates [list $net [expr {[$box dx] + [$box dy]}]]
      }
    }
    set settled [expr {![llength $candidates]}]
    foreach entry $candidates {
      if {[dict exists $torn [lindex $entry 0]]} {
        set settled 1
      }
    }
    if {!$settled} {
      dict set torn [lindex [lsort -integer -index 1 $candidates] 0 0] 1
    }
    # A marker against the FIXED wire of a trunk net of an earlier round can come back in every round, since a
    # round tears up only its own nets: a net with the trunk rule found the one track beside a pin between two
    # FIXED M6 wires at the layer's spacing, not the rule's, four rounds running. The FIXED net is torn up as well
    # and waits for this round's nets of the marker.
    if {[llength $candidates]} {
      set causes [lmap entry $candidates {[lindex $entry 0] getName}]
      foreach name $names {
        if {[dict exists $by_name $name]} continue
        set other [$block findNet $name]
        if {![dict exists $trunk_set $other] || [$other getWire] eq "NULL"} continue
        dict lappend partners $other {*}$causes
      }
    }
  }
  if {!$last} {
    foreach net [dict keys $torn] {
      odb::dbWire_destroy [$net getWire]
    }
    dict for {net causes} $partners {
      odb::dbWire_destroy [$net getWire]
      odb::dbStringProperty_create $net clock_route_after [lsort -unique $causes]
      dict set torn $net 1
    }
  }
  set torn_count [expr {$last ? 0 : [dict size $torn]}]
  set still [expr {[llength $waiting] - [llength $routed] + $torn_count}]
  utl::info FLW 51 "trunk round $round: [llength $routed] nets routed, $off_count shapes off $trunk_text,\
    $covering nets across signal access points, $markers markers ([llength $real] not against the round's\
    obstructions), $torn_count nets torn up, $still waiting"

  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $trunks {
    $net clearGuides
  }
  write_db $build_dir/clock_trunk.odb
  exit
}

if {$pass eq "leaf"} {
  # LEAF PASS
  read_db $build_dir/clock_trunk.odb
  set block [ord::get_db_block]
  set kinds [clock_nets $block]
  set trunks [nets_of_kind $kinds trunk]
  set leaves [nets_of_kind $kinds leaf]
  set before [wire_count $trunks]
  foreach net $trunks {
    fix_wire $net
  }
  if {[wire_count $trunks] ne $before} {
    utl::error FLW 53 "trunk wires changed when written as FIXED: $before, now [wire_count $trunks]"
  }

  set_routing_layers -signal M2-M4 -clock M2-M4
  foreach net $leaves {
    grt::add_net_to_route $net
  }
  global_route -congestion_iterations 50 -verbose

  # With M4 as its top layer the detailed router would route the ports on the layers above itself and stop at
  # clk_core, which is already routed (DRT-0415). It keeps its whole range, and the layers above M4 are blocked
  # instead.
  set die [$block getDieArea]
  set obstructions {}
  foreach layer $above_leaves {
    lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$die xMin] \
      [$die yMin] [$die xMax] [$die yMax]]
  }
  lappend obstructions {*}[reserve_access $block [read_access $build_dir/clock_access.txt] $trunks]
  set_routing_layers -signal $route_range -clock $route_range
  detailed_route -output_drc $build_dir/reports/clock_leaf_drc.rpt -verbose 1 -droute_end_iter $leaf_iterations
  utl::info FLW 54 "leaf pass: [detailed_route_num_drvs] violations"
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {[wire_count $trunks] ne $before} {
    utl::error FLW 55 "the leaf pass changed trunk wires: $before, now [wire_count $trunks]"
  }
  foreach net $leaves {
    $net clearGuides
    fix_wire $net
  }
  write_db $build_dir/clock_leaf.odb
  exit
}

# PASSES
# A second detailed_route in one session keeps the first one's design and obstructions, and the database cannot
# be read again once nets have wires (DRT-0415), so each pass runs in an OpenROAD session of its own and hands
# on its database through a file.
set threads [ord::thread_count]
proc run_pass {pass log threads} {
  set ::env(CLOCK_PASS) $pass
  if {[catch {exec openroad -exit -no_init -threads $threads flow/clock_route_$::level.tcl >& $log}]} {
    utl::error FLW 56 "the clock $pass pass failed, see $log"
  }
  set summary [regsub {^\[INFO FLW-00(5[148]|60)\] } [exec grep -h -E "FLW-00(5\[148\]|60)" $log] ""]
  utl::info FLW 57 $summary
  return $summary
}

set summaries {}
lappend summaries [run_pass space $build_dir/reports/clock_space.log $threads]
lappend summaries [run_pass pins $build_dir/reports/clock_pins.log $threads]
set ::env(CLOCK_ROUNDS) $trunk_rounds
for {set round 1} {$round <= $::env(CLOCK_ROUNDS)} {incr round} {
  set ::env(CLOCK_ROUND) $round
  set trunk_summary [run_pass trunk $build_dir/reports/clock_trunk_$round.log $threads]
  lappend summaries $trunk_summary
  if {[string match "* 0 waiting" $trunk_summary]} break
}
set leaf_summary [run_pass leaf $build_dir/reports/clock_leaf.log $threads]
lappend summaries $leaf_summary

# The clock wires go on FIXED, and no later router can mend a marker between two of them.
if {![string match "*(0 not against the round's obstructions)*" $trunk_summary]
    || $leaf_summary ne "leaf pass: 0 violations"} {
  utl::error FLW 59 "the clock wires end with markers: [join $summaries {; }]"
}
unset ::env(CLOCK_PASS)

# CLOCK WIRES
read_db $build_dir/clock_leaf.odb
set block [ord::get_db_block]
set kinds [clock_nets $block]
set report $build_dir/reports/clock_route.rpt
set channel [open $report w]
foreach summary $summaries {
  puts $channel $summary
}
foreach kind {trunk leaf} {
  set nets [nets_of_kind $kinds $kind]
  puts $channel "$kind nets: [llength $nets], segments and vias: [wire_count $nets]"
}
close $channel
write_db $build_dir/clock_route.odb
