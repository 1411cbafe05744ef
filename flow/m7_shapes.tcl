# VIAS AND WIRES
proc m7_via_boxes {via x y layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
        [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# A segment reaches past both ends by the larger extension of its two points, at least half its width, which can
# only overstate it. A patch (RECT) is read from the wire's own data, since the decoder's getRect takes output
# arguments that Tcl cannot pass.
proc m7_wire_boxes {wire layer} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set on_layer 0
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE \
                      $odb::dbWireDecoder_JUNCTION]} {
      set on_layer [expr {[$decoder getLayer] eq $layer}]
      set half [expr {[$layer getWidth] / 2}]
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      if {$on_layer} {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      }
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
      set ext [expr {[llength $point] > 2 ? max([lindex $point 2], $half) : $half}]
      lassign $point x y
      if {$on_layer && $previous ne "" && ($x != [lindex $previous 0] || $y != [lindex $previous 1])} {
        lassign $previous x0 y0 ext0
        set reach [expr {max($ext, $ext0)}]
        if {$x == $x0} {
          lappend boxes [list [expr {$x - $half}] [expr {min($y, $y0) - $reach}] [expr {$x + $half}] \
            [expr {max($y, $y0) + $reach}]]
        } else {
          lappend boxes [list [expr {min($x, $x0) - $reach}] [expr {$y - $half}] [expr {max($x, $x0) + $reach}] \
            [expr {$y + $half}]]
        }
      }
      set previous [list $x $y $ext]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $previous x y
      lappend boxes {*}[m7_via_boxes $via $x $y $layer]
      set on_layer [expr {[$decoder getLayer] eq $layer}]
      set half [expr {[$layer getWidth] / 2}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT && $on_layer} {
      set index [$decoder getJunctionId]
      lassign $previous x y
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
      lappend boxes [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $boxes
}

# RESERVATION MARKERS
# The floorplan's obstructions on the reserved tracks, narrower than the layer's width and over the whole die.
proc is_reservation_marker {box layer die} {
  return [expr {[$box xMax] - [$box xMin] < [$layer getWidth] && [$box yMin] <= [$die yMin]
                && [$box yMax] >= [$die yMax]}]
}

proc reservation_markers {block layer} {
  set centres {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [is_reservation_marker $box $layer [$block getDieArea]]} {
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}

# BLOCK SHAPES
# Every shape of the block on the layer as {source left bottom right top rule_spacing net}, in database units.
# rule_spacing is the spacing of the net's non-default rule on the layer, or 0, and net is - for pins and
# obstructions. The floorplan's reservation markers are left out.
proc m7_shapes {block layer} {
  set shapes {}

  # Nets
  foreach net [$block getNets] {
    set rule_spacing 0
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
      set rule_spacing [$layer_rule getSpacing]
    }
    set source [string tolower [$net getSigType]]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          foreach via_box [m7_via_boxes $via {*}[$box getViaXY] $layer] {
            lappend shapes [list $source {*}$via_box $rule_spacing [$net getName]]
          }
        } elseif {[$box getTechLayer] eq $layer} {
          lappend shapes [list $source [$box xMin] [$box yMin] [$box xMax] [$box yMax] $rule_spacing [$net getName]]
        }
      }
    }
    if {[$net getWire] ne "NULL"} {
      foreach box [m7_wire_boxes [$net getWire] $layer] {
        lappend shapes [list $source {*}$box $rule_spacing [$net getName]]
      }
    }
  }

  # Pins and obstructions
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [list pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0 -]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && ![is_reservation_marker $box $layer [$block getDieArea]]} {
      lappend shapes [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0 -]
    }
  }

  # The slices' abstracts and the kit's cells have no M7, and an instance shape on M7 is not placed here, so one
  # stops the script rather than going unseen.
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $layer} {
        error "$name has a shape on [$layer getName]"
      }
    }
  }
  return $shapes
}
