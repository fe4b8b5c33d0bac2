# trc_top spare cells, after repair at global placement and before detailed placement

source [file join [file dirname [info script]] trc_top_setup.tcl]
source [file join [file dirname [info script]] trc_spare_cells.tcl]
read_db $top_build/repair.odb

# The clusters are spread over points that stand for the level's logic. At the top, repair after this stage
# puts wire buffers on the long nets between the macro stacks, where no logic stood at placement: in run 22
# global route repair inserted wire8692 at (264.9, 109.6) um, between two bank stacks, 26.1 um from its
# nearest cluster against the plan's 25 um. So the top's points are the logic cells and, for every signal
# net, points every spare_route_step um on the straight line from its driver to each load farther than
# twice that, outside the macros and partitions, where such a buffer would go; the stage's distances and its
# check then count these points with the logic cells. (The partition keeps the shared procedure as it is.)
rename spare_logic_points spare_logic_cell_points
proc spare_logic_points {prefix} {
  global spare_route_step
  set points [spare_logic_cell_points $prefix]
  set block [ord::get_db_block]
  set step [expr {round($spare_route_step * [$block getDbUnitsPerMicron])}]
  # no buffer goes inside a macro or a partition; points within 10 um of a partition are left out too, since
  # a centre in the 11.6 um gaps between the partitions found no free row span for its cluster
  set halo [expr {10 * [$block getDbUnitsPerMicron]}]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set margin [expr {[[$inst getMaster] getName] eq "trc_channel" ? $halo : 0}]
      lappend blocks [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [string match ${prefix}* [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$iterm isOutputSignal]} {
        set driver $xy
      } else {
        lappend loads $xy
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $xy
      } else {
        lappend loads $xy
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign $driver x0 y0
    set index 0
    foreach load $loads {
      lassign $load x1 y1
      set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
      set parts [expr {int($length / $step)}]
      if {$parts < 2} {
        continue
      }
      for {set k 1} {$k < $parts} {incr k} {
        set x [expr {$x0 + ($x1 - $x0) * $k / $parts}]
        set y [expr {$y0 + ($y1 - $y0) * $k / $parts}]
        set inside 0
        foreach box $blocks {
          lassign $box bx0 by0 bx1 by1
          if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          lappend points [list $x $y "[$net getName]/route$index/$k"]
          incr added
        }
      }
      incr index
    }
  }
  puts "spares: $added route points on long nets, every $spare_route_step um at most"
  return $points
}

spare_insert $spare_prefix $spare_masters $spare_tie_master $spare_tie_pin $spare_clusters \
  $spare_control_patterns $spare_control_clusters $spare_cover_radius $spare_radius

write_db $top_build/spares.odb
