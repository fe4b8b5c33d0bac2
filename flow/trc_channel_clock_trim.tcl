# trc_channel clock trim on the routed database, at the slow corner on the extraction
#
# The partition's registers reach the top's flat skew with their own spread, which the top's tree cannot
# take back. A gated subtree whose net the router took a longer way stands out of that spread: in run 21b
# the 64 registers behind one write-FIFO entry gate of lane 1 came up to 9 ps after every other register
# (nominal spread 35.6 ps at SS against 26.3 in release 1.2), because one stage of that subtree read 45.5 ps
# against 33.6. The trim speeds the clock path of the latest register by Vt swaps of its buffers, leaf
# first (LVT to SLVT, RVT to LVT), and keeps a swap only when the latest arrival falls and the earliest
# stays. A Vt swap keeps the footprint and the pins, so the routing stands and the extraction still holds.
#
# A second pass at FF (flow/trc_channel_clock_trim_fast.tcl) follows, because the slow pass leaves the fast
# corner's spread as it is: in run 21d that subtree still came 8.8 ps after release 1.2's latest register at
# FF (spread 24.9 ps against 16.1), and the top's flat skew at FF takes the partition's latest register. At
# FF the clock gate of the late subtree may take a faster Vt too, which the slow pass leaves alone (a Vt swap of
# a clock gate keeps its footprint and pins as well). Each pass runs in a session of its own corner.
if {![info exists trim_corner]} {
  set trim_corner SS
}
set lib_corner $trim_corner
source [file join [file dirname [info script]] trc_channel_setup.tcl]

if {$trim_corner eq "SS"} {
  set trim_input 8_1_detail_route
  set trim_output 8_2_clock_trim
  set trim_gates 0
} else {
  set trim_input 8_2_clock_trim
  set trim_output 8_2_clock_trim_fast
  set trim_gates 1
  set clock_trim_goal $clock_trim_goal_fast
}
read_stage $build_dir/$trim_input.odb
read_spef $build_dir/8_1_detail_route.spef
set ::clock_tree_built 1
constrain_stage
puts "clock trim: $trim_input at $trim_corner on the detailed route's extraction"
report_worst_slack -max
set setup_floor [expr {min([sta::worst_slack_cmd max] * 1e12, $clock_trim_setup_floor)}]

# the early and late arrival (ps) of a clock's rising edge at a vertex, as {clock {early late}}
proc trim_vertex_arrivals {vertex} {
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      set key [list $clock $side]
      if {[dict exists $found $key]} {
        set time [tcl::mathfunc::$side $time [dict get $found $key]]
      }
      dict set found $key $time
    }
    $paths finish
  }
  return $found
}

# the registers' clock pins by clock, without clock gates and spare flops
set trim_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  set name [get_full_name $pin]
  if {[string match ICG* $cell] || [string match ${spare_prefix}* $name]} {
    continue
  }
  dict lappend trim_pins [get_full_name $pin] $pin
}

# nominal arrival (ps), midway between early and late, of every register clock pin of the clock, as a
# list of {arrival pin_name}, sorted
proc trim_nominal {clock} {
  sta::find_timing
  set arrivals {}
  dict for {name pins} $::trim_pins {
    set found [trim_vertex_arrivals [lindex [[lindex $pins 0] vertices] 0]]
    if {[dict exists $found [list $clock min]] && [dict exists $found [list $clock max]]} {
      lappend arrivals [list [expr {([dict get $found [list $clock min]] + [dict get $found [list $clock max]]) / 2}] $name]
    }
  }
  return [lsort -real -index 0 $arrivals]
}

# the buffers on a register's clock path, leaf first, up to the clock pin (clock gates are passed, not
# swapped)
proc trim_path_buffers {pin_name} {
  set block [ord::get_db_block]
  set buffers {}
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      lappend buffers $inst
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      if {$::trim_gates} {
        lappend buffers $inst
      }
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $buffers
}

# the faster Vt twin of a master, or "" at SLVT
proc trim_faster {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)L$} $master_name -> stem]} {
    return ${stem}SL
  }
  if {[regexp {^(.*_ASAP7_75t_)R$} $master_name -> stem]} {
    return ${stem}L
  }
  return ""
}

set db [ord::get_db]
set swaps 0
foreach clock {clk_core clk_h clk_q} {
  set arrivals [trim_nominal $clock]
  if {![llength $arrivals]} {
    error "clock trim: no register of $clock has an arrival"
  }
  set early [lindex $arrivals 0 0]
  set late [lindex $arrivals end 0]
  puts [format "clock trim: %s %d registers, nominal %.1f to %.1f ps (spread %.1f, goal %.1f)" $clock \
    [llength $arrivals] $early $late [expr {$late - $early}] $clock_trim_goal]
  for {set round 1} {$round <= $clock_trim_rounds && $late - $early > $clock_trim_goal} {incr round} {
    set latest [lindex $arrivals end 1]
    set kept 0
    foreach inst [trim_path_buffers $latest] {
      set was [[$inst getMaster] getName]
      set twin [trim_faster $was]
      if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
        continue
      }
      $inst swapMaster [$db findMaster $twin]
      set trial [trim_nominal $clock]
      set trial_early [lindex $trial 0 0]
      set trial_late [lindex $trial end 0]
      set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
      if {$trial_late < $late - 0.5 && $trial_early > $early - 0.5 && $setup >= $setup_floor} {
        puts [format "clock trim: %s %s to %s (latest %s), nominal %.1f to %.1f ps, setup %.1f ps" $clock \
          [$inst getName] $twin $latest $trial_early $trial_late $setup]
        set arrivals $trial
        set early $trial_early
        set late $trial_late
        set kept 1
        incr swaps
        break
      }
      $inst swapMaster [$db findMaster $was]
    }
    if {!$kept} {
      puts "clock trim: $clock no swap on the path of $latest helps"
      break
    }
  }
  puts [format "clock trim: %s ends at nominal %.1f to %.1f ps (spread %.1f)" $clock $early $late [expr {$late - $early}]]
}
sta::find_timing
report_worst_slack -max
report_worst_slack -min
puts "clock trim: $swaps buffers swapped"

write_db $build_dir/$trim_output.odb
