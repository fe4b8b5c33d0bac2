# trc_top power recovery by Vt swaps

# the same cell in another Vt flavour, or "" where the kit has none
proc vt_twin {master_name tag} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $stem$tag]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# the worst setup slack (ps) through any pin of an instance
proc instance_slack {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  return $worst
}

# the worst setup slack (ps)
proc worst_setup {} {
  sta::find_timing
  return [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
}

# An RVT driver is weaker, so a cell whose output already switches slowly stays: the kit's slew limit
# is 320 ps, and a swapped BUFx3 took its load to 389 ps in run 15b
set recover_slew_ceiling 200.0

# the slowest transition (ps) at an instance's outputs
proc output_slew {cell} {
  set worst 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# the cells that drive a pin over its slew or capacitance limit
proc limit_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name [$driver instance]]
    }
  }
  return $drivers
}

# the pins over their slew or capacitance limit
proc limit_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

# whether a clock reaches an instance's output as a clock, which makes it part of a clock tree
proc in_clock_network {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

# Swap LVT cells of the data path and the registers to RVT where their setup slack allows, from the most
# slack down, and take back the swaps on each path that falls below the margin. Clock tree cells stay, so
# the skew stands. The swap keeps the footprint and the pins, so the wires stand. An RVT cell draws less
# internal and leakage power than its LVT twin and only slows its paths, which helps hold.
proc recover_vt {margin thresholds} {
  set swapped [dict create]
  set floor [worst_setup]
  foreach threshold $thresholds {
    sta::find_timing
    set batch {}
    foreach cell [get_cells *] {
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch] || ![string match *_ASAP7_75t_L [$master getName]]} {
        continue
      }
      if {[string match ICG* [$master getName]] || [in_clock_network $cell]} {
        continue
      }
      set twin [vt_twin [$master getName] R]
      if {$twin eq ""} {
        continue
      }
      if {[output_slew $cell] > $::recover_slew_ceiling} {
        continue
      }
      set slack [instance_slack $cell]
      if {$slack ne "" && $slack >= $threshold} {
        lappend batch [list [get_full_name $cell] $inst $master $twin]
      }
    }
    foreach entry $batch {
      lassign $entry name inst master twin
      $inst swapMaster $twin
      dict set swapped $name [list $inst $master]
    }

    # take back the swaps on every path below the margin, until no such path holds a swapped cell
    set reverted 0
    while {1} {
      sta::find_timing
      set found 0
      foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
          -slack_max [expr {$margin - 0.001}] -sort_by_slack] {
        foreach point [get_property $path points] {
          set name [get_full_name [[get_property $point pin] instance]]
          if {[dict exists $swapped $name]} {
            lassign [dict get $swapped $name] inst master
            $inst swapMaster $master
            dict unset swapped $name
            incr found
          }
        }
      }
      if {!$found} {
        break
      }
      incr reverted $found
    }
    # take back the swaps that drive a pin over its slew or capacitance limit
    foreach name [limit_drivers] {
      if {[dict exists $swapped $name]} {
        lassign [dict get $swapped $name] inst master
        $inst swapMaster $master
        dict unset swapped $name
        incr reverted
      }
    }
    set worst [worst_setup]
    # a swapped cell also loads its drivers a little differently, which moves paths that do not pass it
    if {$worst < min($margin, $floor) - 0.5} {
      error [format "power: worst setup slack %.1f ps after the swaps at %.0f ps" $worst $threshold]
    }
    puts [format "power: %d cells swapped to RVT at %.0f ps of slack or more, %d taken back, %d in all" \
      [llength $batch] $threshold $reverted [dict size $swapped]]
  }
  return [dict size $swapped]
}

# Speed the drivers of pins over their slew or capacitance limit by Vt swaps, RVT to LVT to SLVT, which keep
# the wires. A pin that the setup ECO's repair left over its slew limit (run 15b) is met this way.
proc repair_limits_vt {{rounds 3}} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::find_timing
    set drivers [lsort -unique [limit_drivers]]
    if {![llength $drivers]} {
      break
    }
    foreach name $drivers {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set master_name [[$inst getMaster] getName]
      set faster [expr {[string match *_ASAP7_75t_R $master_name] ? "L" : "SL"}]
      set twin [vt_twin $master_name $faster]
      if {$twin eq "" || [string match *_ASAP7_75t_SL $master_name]} {
        error "power: $name drives a pin over its limit and has no faster Vt"
      }
      $inst swapMaster $twin
      incr swaps
    }
  }
  if {[llength [limit_drivers]]} {
    error "power: pins over their slew or capacitance limit after $rounds rounds of Vt swaps"
  }
  return $swaps
}

# Mend the pins over their slew or capacitance limit on the extraction, where the resizer's own estimate of
# the wire read them within the limit. An input pin far from its driver gets a buffer halfway along, and a
# buffer or inverter over its limit is upsized. Any other driver over its limit gets a buffer halfway to its
# farthest load: in run 17a a scan flop's QN over the slew limit drove the next flop's scan input far away.
# A pin on a net that this call has already mended is left, since the session's parasitics of that net are
# those before the mend. In run 15b place8088/A, 94 um from its BUFx3 driver, read 389 ps against 320 ps at
# SS, and the driver upsized to BUFx4f still left 355 ps.
proc mend_limit_pins {} {
  set sizes {BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} INV {1 2 3 4 5 6 8 11 13}}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mended 0
  set mended_nets [dict create]
  sta::find_timing
  foreach name [lsort -unique [limit_pins]] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {[dict exists $mended_nets $net_name]} {
      puts "eco: $name is on $net_name, mended already in this step"
      continue
    }
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set driver_inst [sta::sta_to_db_inst [$driver instance]]
    set master_name [[$driver_inst getMaster] getName]
    set load ""
    if {[get_property $pin direction] eq "input"} {
      set load $pin
    } elseif {![regexp {^(BUF|INV)x(\d+f?)_(ASAP7_75t_\w+)$} $master_name -> kind size suffix]} {
      # the load farthest from the driver
      lassign [$driver_inst getLocation] x0 y0
      set farthest -1
      foreach other [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_inst [$other instance]] getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance > $farthest} {
          set farthest $distance
          set load $other
        }
      }
      if {$load eq ""} {
        error "eco: $name ($master_name) is over its limit and drives no input pin"
      }
    }
    if {$load ne ""} {
      set load_inst [sta::sta_to_db_inst [$load instance]]
      lassign [$load_inst getLocation] x1 y1
      lassign [$driver_inst getLocation] x0 y0
      set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -load_pins $load -location $location \
        -buffer_name limit_buffer$mended -net_name limit_net$mended
      puts "eco: buffer halfway to [get_full_name $load] for the limit at $name"
    } else {
      set ladder [dict get $sizes $kind]
      set bigger ""
      foreach next [lrange $ladder [expr {[lsearch -exact $ladder $size] + 2}] end] {
        set bigger [[ord::get_db] findMaster ${kind}x${next}_$suffix]
        if {$bigger ne "NULL"} {
          break
        }
        set bigger ""
      }
      if {$bigger eq ""} {
        error "eco: $name ($master_name) is over its limit and has no larger size"
      }
      $driver_inst swapMaster $bigger
      puts "eco: $name upsized from $master_name to [$bigger getName] for its limit"
    }
    dict set mended_nets $net_name 1
    incr mended
  }
  return $mended
}
