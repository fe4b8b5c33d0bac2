# Spare cells for metal-only fixes, shared by both levels (specification, section "Spare cells").
#
# A cluster is one row of spare gates and a scan flop beside one tie cell that holds every spare input low;
# every spare output is left open. The clusters' centres are chosen on the legalized logic: first a share of
# them over the control logic, farthest first; then a greedy cover of all logic at a cover radius inside the
# plan's radius; then any left of the count over all logic, each at the logic cell farthest from every centre
# so far, so that the largest distance from a logic cell to its nearest cluster falls with each one.
# Each cluster then takes free legal sites in the row nearest its centre, and its cells are set FIRM and
# dont_touch: the legalizer places the logic around them, and no repair, resizing, Vt swap or buffer removal
# touches them. Every name starts with the level's spare prefix, so that a fix finds them by query
# (get_cells spare_*).

# whether an instance is a logic cell: a standard cell that is no spare, tap, tie, filler or decap
proc spare_is_logic {inst prefix} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[string match ${prefix}* [$inst getName]]} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|TIEHI|TIELO|FILLER|DECAP)} [$master getName]]}]
}

# centres of the logic cells in database units, as a list of {x y name}
proc spare_logic_points {prefix} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_is_logic $inst $prefix]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$inst getName]]
  }
  return $points
}

# Farthest-first centres: add centres at the point farthest from every centre so far until count are chosen.
# distances holds each point's squared distance to its nearest centre and is updated in place. The first
# centre, when there is none yet, is the point nearest the points' mean; ties go to the earlier point in
# name order, so the choice repeats exactly.
proc spare_farthest_first {points count centres_name distances_name} {
  upvar $centres_name centres $distances_name distances
  if {![llength $points]} {
    return
  }
  if {![llength $centres]} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    set mx [expr {$sx / [llength $points]}]
    set my [expr {$sy / [llength $points]}]
    set best ""
    foreach point $points {
      set d [expr {([lindex $point 0] - $mx) ** 2 + ([lindex $point 1] - $my) ** 2}]
      if {$best eq "" || $d < $best_d} {
        set best $point
        set best_d $d
      }
    }
    lappend centres [lrange $best 0 1]
    spare_update_distances $points [lrange $best 0 1] distances
    incr count -1
  }
  for {set k 0} {$k < $count} {incr k} {
    set best ""
    set best_d -1
    foreach point $points {
      set d [dict get $distances [lindex $point 2]]
      if {$d > $best_d} {
        set best $point
        set best_d $d
      }
    }
    lappend centres [lrange $best 0 1]
    spare_update_distances $points [lrange $best 0 1] distances
  }
}

# Greedy cover: add centres, at most up to count in all, each at the 2 um bin whose disc of the given radius
# (dbu) holds the most bins that no centre covers yet, until every bin is covered. Bins stand for their cells
# at their mean position, which lies within 1.5 um of each, so the discs are taken 1.5 um smaller.
proc spare_greedy_cover {points radius count centres_name} {
  upvar $centres_name centres
  set bin 2000
  set bins [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y]
  }
  set keys [lsort [dict keys $bins]]
  set bx {}
  set by {}
  set index [dict create]
  set n 0
  foreach key $keys {
    set members [dict get $bins $key]
    set sx 0
    set sy 0
    foreach member $members {
      incr sx [lindex $member 0]
      incr sy [lindex $member 1]
    }
    lappend bx [expr {$sx / [llength $members]}]
    lappend by [expr {$sy / [llength $members]}]
    dict set index $key $n
    incr n
  }
  set r [expr {double($radius) - 1500}]
  set r2 [expr {$r * $r}]
  set reach [expr {int(ceil($r / $bin))}]
  # the bins within the disc of each bin
  set discs {}
  for {set i 0} {$i < $n} {incr i} {
    lassign [lindex $keys $i] kx ky
    set cx [lindex $bx $i]
    set cy [lindex $by $i]
    set disc {}
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      for {set dy -$reach} {$dy <= $reach} {incr dy} {
        set key [list [expr {$kx + $dx}] [expr {$ky + $dy}]]
        if {[dict exists $index $key]} {
          set j [dict get $index $key]
          if {([lindex $bx $j] - $cx) ** 2 + ([lindex $by $j] - $cy) ** 2 <= $r2} {
            lappend disc $j
          }
        }
      }
    }
    lappend discs $disc
  }
  # bins that the centres so far cover
  set covered [lrepeat $n 0]
  set left $n
  foreach centre $centres {
    lassign $centre cx cy
    for {set j 0} {$j < $n} {incr j} {
      if {![lindex $covered $j] && ([lindex $bx $j] - $cx) ** 2 + ([lindex $by $j] - $cy) ** 2 <= $r2} {
        lset covered $j 1
        incr left -1
      }
    }
  }
  while {$left > 0 && [llength $centres] < $count} {
    set best -1
    set best_gain 0
    for {set i 0} {$i < $n} {incr i} {
      set gain 0
      foreach j [lindex $discs $i] {
        if {![lindex $covered $j]} {
          incr gain
        }
      }
      if {$gain > $best_gain} {
        set best $i
        set best_gain $gain
      }
    }
    lappend centres [list [lindex $bx $best] [lindex $by $best]]
    foreach j [lindex $discs $best] {
      if {![lindex $covered $j]} {
        lset covered $j 1
        incr left -1
      }
    }
  }
  return $left
}

proc spare_update_distances {points centre distances_name} {
  upvar $distances_name distances
  lassign $centre cx cy
  foreach point $points {
    lassign $point x y name
    set d [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
    if {![dict exists $distances $name] || $d < [dict get $distances $name]} {
      dict set distances $name $d
    }
  }
}

# the occupied spans of each row, {row_index {x0 x1} ...}, from fixed cells, hard blockages and spares placed
proc spare_occupied {rows} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set occupied [dict create]
  set index 0
  foreach row $rows {
    set rbox [$row getBBox]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 < [$rbox yMax] && $y1 > [$rbox yMin] && $x0 < [$rbox xMax] && $x1 > [$rbox xMin]} {
        lappend spans [list $x0 $x1]
      }
    }
    dict set occupied $index $spans
    incr index
  }
  return $occupied
}

# First free start, in sites from the row's origin, of a span of width dbu nearest x in a row, or "" if none
# lies within reach (dbu) of x
proc spare_free_start {row spans width x reach} {
  set site_w [[$row getSite] getWidth]
  lassign [$row getOrigin] ox oy
  set sites [$row getSiteCount]
  set wanted [expr {int(round(double($x - $width / 2 - $ox) / $site_w))}]
  set need [expr {int(ceil(double($width) / $site_w))}]
  set max_step [expr {int($reach / $site_w)}]
  for {set step 0} {$step <= $max_step} {incr step} {
    foreach start [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
      if {$start < 0 || $start + $need > $sites} {
        continue
      }
      set x0 [expr {$ox + $start * $site_w}]
      set x1 [expr {$x0 + $need * $site_w}]
      set free 1
      foreach span $spans {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
          set free 0
          break
        }
      }
      if {$free} {
        return $start
      }
    }
  }
  return ""
}

# Insert count clusters of the given masters (a list, in row order) with one tie cell each; control_patterns
# name the control logic's cells (glob patterns on cell names without escapes; where synthesis flattened a
# unit, its registers keep its name), which gets control_count of the clusters.
# Returns the clusters' centres.
proc spare_insert {prefix masters tie_master tie_pin count control_patterns control_count cover_radius limit_radius} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # choose on legal positions, which the detailed placement after this stage keeps but around the spares
  detailed_placement
  set points [spare_logic_points $prefix]
  set control {}
  foreach point $points {
    # a flat netlist keeps the hierarchy in its registers' names, with the divider escaped
    set name [string map {\\ ""} [lindex $point 2]]
    foreach pattern $control_patterns {
      if {[string match $pattern $name]} {
        lappend control $point
        break
      }
    }
  }
  # name order, so that the farthest-first ties and the result repeat exactly
  set points [lsort -index 2 $points]
  set control [lsort -index 2 $control]
  puts [format "spares: %d logic cells, %d of them control logic" [llength $points] [llength $control]]
  if {![llength $control]} {
    error "spares: no cell matches the control logic patterns $control_patterns"
  }
  # the control logic's clusters, then a cover of all logic at the cover radius, then the rest of the count
  # farthest first
  set centres {}
  set control_distances [dict create]
  spare_farthest_first $control $control_count centres control_distances
  set uncovered [spare_greedy_cover $points [expr {round($cover_radius * $dbu)}] $count centres]
  puts [format "spares: %d clusters over the control logic and %d to cover all logic within %.1f um, %d bins left" \
    $control_count [expr {[llength $centres] - $control_count}] $cover_radius $uncovered]
  set distances [dict create]
  foreach centre $centres {
    spare_update_distances $points $centre distances
  }
  spare_farthest_first $points [expr {$count - [llength $centres]}] centres distances

  # the masters and the cluster's width with the tie cell in its middle
  set order [linsert $masters [expr {[llength $masters] / 2}] $tie_master]
  set width 0
  foreach name $order {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    incr width [$master getWidth]
  }

  set rows [$block getRows]
  set occupied [spare_occupied $rows]
  set reach [expr {20 * $dbu}]
  set cluster 0
  set all_made {}
  set all_nets {}
  foreach centre $centres {
    lassign $centre cx cy
    # rows by their distance from the centre, nearest first, then by index
    set candidates {}
    set index 0
    foreach row $rows {
      set rbox [$row getBBox]
      lappend candidates [list [expr {abs(([$rbox yMin] + [$rbox yMax]) / 2 - $cy)}] $index]
      incr index
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
      set index [lindex $candidate 1]
      set row [lindex $rows $index]
      if {[lindex $candidate 0] > $reach} {
        break
      }
      set start [spare_free_start $row [dict get $occupied $index] $width $cx $reach]
      if {$start eq ""} {
        continue
      }
      set site_w [[$row getSite] getWidth]
      lassign [$row getOrigin] ox oy
      set x [expr {$ox + $start * $site_w}]
      set tag [format "%s%02d" $prefix $cluster]
      set tie_net [odb::dbNet_create $block ${tag}_low]
      set made {}
      set kinds [dict create]
      foreach name $order {
        set master [$db findMaster $name]
        if {$name eq $tie_master} {
          set inst_name ${tag}_tie
        } else {
          regexp {^([A-Z]+[0-9]*)} $name -> kind
          set kind [string tolower $kind]
          dict incr kinds $kind
          set inst_name ${tag}_${kind}_[expr {[dict get $kinds $kind] - 1}]
        }
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $oy
        $inst setPlacementStatus FIRM
        lappend made $inst
        foreach mterm [$master getMTerms] {
          set type [$mterm getSigType]
          if {$type eq "POWER" || $type eq "GROUND"} {
            continue
          }
          if {$name eq $tie_master} {
            if {[$mterm getName] eq $tie_pin} {
              [$inst findITerm [$mterm getName]] connect $tie_net
            }
          } elseif {[$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
        set x [expr {$x + [$master getWidth]}]
      }
      lappend all_made {*}$made
      lappend all_nets $tie_net
      dict lappend occupied $index [list [expr {$ox + $start * $site_w}] $x]
      set placed 1
      break
    }
    if {!$placed} {
      error [format "spares: no free row span of %.2f um within %.0f um of (%.2f, %.2f)" \
        [expr {double($width) / $dbu}] [expr {double($reach) / $dbu}] [expr {double($cx) / $dbu}] \
        [expr {double($cy) / $dbu}]]
    }
    incr cluster
  }
  # dont_touch once connected to the tie and the supplies, since neither connection is made to a
  # dont_touch cell
  global_connect
  foreach inst $all_made {
    $inst setDoNotTouch 1
  }
  foreach net $all_nets {
    $net setDoNotTouch 1
  }

  # the largest distance from a logic cell to its nearest cluster centre
  set worst 0
  dict for {name d} $distances {
    set worst [expr {max($worst, $d)}]
  }
  puts [format "spares: %d clusters of %d cells, %.2f um wide, %d over the control logic; farthest logic cell %.1f um from a centre" \
    $cluster [llength $order] [expr {double($width) / $dbu}] $control_count [expr {sqrt($worst) / $dbu}]]
  if {sqrt($worst) / $dbu > $limit_radius} {
    error [format "spares: a logic cell lies %.1f um from every cluster, beyond the plan's %.1f um" \
      [expr {sqrt($worst) / $dbu}] $limit_radius]
  }
  return $centres
}
