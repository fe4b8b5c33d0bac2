# Spare-cell check of a placed or final database, sourced by both levels' floorplan checks: the count and
# mix of the clusters, their area as a share of the level's standard-cell area, how each spare is tied,
# fixed and kept, and the largest distance from a logic cell to its nearest cluster. It returns a list of
# {ok message} results, which the caller reports as its own passes and failures.

proc spare_check {prefix masters tie_master tie_pin clusters radius share_range} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set results {}

  # the plan's mix of one cluster
  set mix [dict create]
  foreach name $masters {
    dict incr mix $name
  }
  dict incr mix $tie_master

  # the spares, grouped by cluster, and the standard-cell area without fillers, decaps and taps
  set cell_area 0.0
  set spare_area 0.0
  set found [dict create]
  set members [dict create]
  set logic {}
  set stray {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set master_name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
      set cell_area [expr {$cell_area + $area}]
    }
    set name [$inst getName]
    if {[string match ${prefix}* $name]} {
      if {![regexp "^[string map {* \\* . \\.} $prefix](\\d+)_" $name -> cluster]} {
        lappend stray $name
        continue
      }
      set spare_area [expr {$spare_area + $area}]
      dict incr found $master_name
      dict lappend members $cluster $inst
      continue
    }
    if {[$master getType] eq "CORE" && ![regexp {^(TIEHI|TIELO)} $master_name]} {
      set box [$inst getBBox]
      lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name]
    }
  }
  lappend results [list [expr {![llength $stray]}] "[llength $stray] cells named ${prefix}* outside a cluster"]

  # count and mix
  set expected [dict create]
  dict for {name count} $mix {
    dict set expected $name [expr {$count * $clusters}]
  }
  set mix_text [join [lmap name [lsort [dict keys $expected]] {
    format "%s %d/%d" [regsub {_ASAP7_75t_} $name .] [expr {[dict exists $found $name] ? [dict get $found $name] : 0}] \
      [dict get $expected $name]
  }] ", "]
  set same [expr {[dict size $found] == [dict size $expected]}]
  dict for {name count} $expected {
    if {![dict exists $found $name] || [dict get $found $name] != $count} {
      set same 0
    }
  }
  lappend results [list [expr {$same && [dict size $members] == $clusters}] \
    "spares: [dict size $members] of $clusters clusters, mix $mix_text"]

  # area share
  lassign $share_range low high
  set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0.0}]
  lappend results [list [expr {$share >= $low && $share <= $high}] \
    [format "spares: %.2f um2 of %.1f um2 of standard cells, %.2f%% (plan %.1f%% to %.1f%%)" $spare_area $cell_area \
      [expr {100 * $share}] [expr {100 * $low}] [expr {100 * $high}]]]

  # ties, open outputs, fixed and dont_touch: each input on its own cluster's tie net, driven by that tie only
  set faults {}
  set centres {}
  dict for {cluster insts} $members {
    set tie ""
    foreach inst $insts {
      if {[[$inst getMaster] getName] eq $tie_master} {
        set tie $inst
      }
    }
    if {$tie eq ""} {
      lappend faults "cluster $cluster has no tie cell"
      continue
    }
    set tie_net [[$tie findITerm $tie_pin] getNet]
    if {$tie_net eq "NULL"} {
      lappend faults "[$tie getName] drives no net"
      continue
    }
    foreach iterm [$tie_net getITerms] {
      if {![string match ${prefix}${cluster}_* [[$iterm getInst] getName]]} {
        lappend faults "[$tie getName] drives [[$iterm getInst] getName]"
      }
    }
    if {[llength [$tie_net getBTerms]] || ![$tie_net isDoNotTouch]} {
      lappend faults "[$tie_net getName] reaches a port or is not dont_touch"
    }
    set sx 0
    set sy 0
    foreach inst $insts {
      set name [$inst getName]
      if {![$inst isDoNotTouch]} {
        lappend faults "$name is not dont_touch"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
      }
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          if {[$iterm getNet] eq "NULL"} {
            lappend faults "$name [[$iterm getMTerm] getName] has no supply"
          }
          continue
        }
        set net [$iterm getNet]
        if {$inst eq $tie} {
          continue
        }
        if {[$iterm isInputSignal]} {
          if {$net ne $tie_net} {
            lappend faults "$name/[[$iterm getMTerm] getName] is not on its cluster's tie"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend faults "$name/[[$iterm getMTerm] getName] drives a load"
        }
      }
      set box [$inst getBBox]
      incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend centres [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
  }
  lappend results [list [expr {![llength $faults]}] \
    "spares: every input on its cluster's tie cell, every output open, FIRM and dont_touch ([llength $faults] faults[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ""}])"]

  # the largest distance from a logic cell to its nearest cluster's centre
  set worst -1
  set worst_name ""
  foreach point $logic {
    lassign $point x y name
    set nearest ""
    foreach centre $centres {
      set d [expr {([lindex $centre 0] - $x) ** 2 + ([lindex $centre 1] - $y) ** 2}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest ne "" && $nearest > $worst} {
      set worst $nearest
      set worst_name $name
    }
  }
  set distance [expr {$worst < 0 ? -1 : sqrt($worst) / $dbu}]
  lappend results [list [expr {[llength $centres] && [llength $logic] && $distance <= $radius}] \
    [format "spares: %d logic cells within %.1f um of a cluster, farthest %s (plan radius %.1f um)" \
      [llength $logic] $distance $worst_name $radius]]
  return $results
}
