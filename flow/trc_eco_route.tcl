# Routing ECO helpers shared by both levels

# Nets whose routed wire has a point on a gcell line inside one of the net's own pins. The detailed router
# cuts its wires at the edges of its work boxes, which lie on the gcell grid, and the database keeps each
# cut as the end of a wire. Read back from the database, such an end inside a pin passes for the pin's
# connection in the box on that side of the line, and detailed_route stops with DRT-1231 when none of the
# pin's access points lies in that box: in run 14 net6551 ended at x 239.400 on the SE pin (M2, x 239.377
# to 240.395) of gen_bank[4].u_bank/gen_hold[3].word[27], which no repair touched. The same database with
# nothing changed stops there too.
proc pin_edge_nets {block} {
  set grid [$block getGCellGrid]
  set on_x [dict create]
  foreach x [$grid getGridX] {
    dict set on_x $x 1
  }
  set on_y [dict create]
  foreach y [$grid getGridY] {
    dict set on_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    # the wire's points on a gcell line, with their layers
    set ends {}
    set layer NULL
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
        if {$layer ne "NULL" && ([dict exists $on_x $x] || [dict exists $on_y $y])} {
          lappend ends [list [$layer getName] $x $y]
        }
      }
    }
    if {![llength $ends]} {
      continue
    }
    # the net's pin shapes
    set shapes {}
    foreach iterm [$net getITerms] {
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer rect
        lappend shapes [list [$shape_layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set hit 0
    foreach end $ends {
      lassign $end end_layer x y
      foreach shape $shapes {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer eq $end_layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      lappend nets $net
    }
  }
  return $nets
}
