# trc_top leaf balance on the global route at the fast corner, between the global route and its hold repair
#
# The tree's leaves are balanced on placement wires when the tree is built (flow/trc_top_cts.tcl), and the
# routed wires move some of them. In run 22 five clk_core leaves near the die's middle came 17 to 23 ps ahead
# of the clock's median leaf at FF on the final extraction, and the same leaves 16 to 26 ps ahead on the
# global route: their registers set the flat clk_core skew at FF (79.6 ps, earliest
# gen_channel[2].u_probe_map/map_data[58]). At SS the leaf trim of the setup ECO had swapped them to RVT,
# which slows them more at SS than at FF, so a trim at SS leaves them early at FF. One clk_q leaf came 17 ps
# behind its median on the global route and 19 ps on the extraction (u_readback_control/taken), because a
# delay buffer that the placement balance put ahead of it sat at the end of a 50 um wire; it set the flat
# clk_q skew and the cross-ratio at SS. This pass acts on the leaves that stand far from their clock's median
# at FF on the global route, before the hold repair reads the tree: an early leaf, by more than 9 ps, gets a
# delay buffer at its entry, of the size that brings it nearest the median, and a late one, by more than
# 22 ps, loses the last balance buffer ahead of it. The late limit is wider because the global route reads
# long clock wires late: the banks' gated leaves stood 20 ps behind the median at FF there in run 22 and 4 ps
# behind it on the extraction, while the clk_q leaf above stood 24 ps behind on the global route.
# It reads the clock layers given back (route_guides.odb, flow/trc_top_clock_guides.tcl).

# the clock that a pin's arrival comes from, as nominal_arrival reads it
proc leaf_clock {pin} {
  sta::find_timing
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set clock ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} {
      set clock $name
    }
  }
  $paths finish
  if {$clock eq ""} {
    error "no clock at [get_full_name $pin]"
  }
  return $clock
}

# The leaves that drive registers, as {net entry clock mean}, the mean over the leaf's registers
proc register_leaves {} {
  set result {}
  foreach leaf [clock_leaves] {
    set registers {}
    foreach iterm [lindex $leaf 2] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    if {![llength $registers]} {
      continue
    }
    set first [lindex $registers 0]
    set clock [leaf_clock [get_pins "[[$first getInst] getName]/[[$first getMTerm] getName]"]]
    lappend result [list [lindex $leaf 0] [lindex $leaf 1] $clock [mean_arrival $registers]]
  }
  return $result
}

# the median of a list of numbers
proc leaf_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Balance the leaves to their clock's median: early ones by more than early_limit get a delay buffer from
# delays (name and delay in ps at this corner, shortest first), late ones by more than late_limit lose the
# balance buffer nearest them in their single-load chain. Returns the number of edits.
proc balance_leaves_to_median {early_limit late_limit delays} {
  set leaves [register_leaves]
  set by_clock [dict create]
  foreach leaf $leaves {
    dict lappend by_clock [lindex $leaf 2] [lindex $leaf 3]
  }
  set medians [dict create]
  dict for {clock means} $by_clock {
    dict set medians $clock [leaf_median $means]
    puts [format "leaf balance: %s %d leaves, %.1f to %.1f ps, median %.1f ps" $clock [llength $means] \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [dict get $medians $clock]]
  }
  set delays_at {}
  set removed {}
  foreach leaf $leaves {
    lassign $leaf net entry clock mean
    set offset [expr {$mean - [dict get $medians $clock]}]
    if {$offset < -$early_limit} {
      # the delay whose result lies nearest the median
      set best ""
      foreach {master delay} $delays {
        if {$best eq "" || abs($offset + $delay) < abs($offset + $best_delay)} {
          set best $master
          set best_delay $delay
        }
      }
      lappend delays_at $entry $best
      puts [format "leaf balance: early leaf %s (%s) %.1f ps from the median, %s added (about %.1f ps)" \
        $net $clock $offset $best $best_delay]
    } elseif {$offset > $late_limit} {
      set balance ""
      foreach inst [lrange [leaf_chain $entry] 1 end] {
        if {[string match *balance* [$inst getName]]} {
          set balance [$inst getName]
          break
        }
      }
      if {$balance eq ""} {
        puts [format "leaf balance: late leaf %s (%s) %.1f ps from the median, no balance buffer ahead of it" \
          $net $clock $offset]
        continue
      }
      lappend removed $balance
      puts [format "leaf balance: late leaf %s (%s) %.1f ps from the median, %s taken out" $net $clock $offset \
        $balance]
    }
  }
  set delayed 0
  foreach {entry master} $delays_at {
    delay_pin $entry $master $::balance_prefix$::balance_index
    incr ::balance_index
    incr delayed
  }
  # Take each buffer out by hand: its loads go to its input net, and the buffer and its output net go. The
  # resizer's remove_buffers stopped here with EST-0104 (inconsistent parasitics state).
  set block [ord::get_db_block]
  foreach name $removed {
    set inst [$block findInst $name]
    set output [$inst findITerm Y]
    set input_net [[$inst findITerm A] getNet]
    set output_net [$output getNet]
    foreach iterm [$output_net getITerms] {
      if {$iterm ne $output} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  puts "leaf balance: $delayed delay buffers added, [llength $removed] balance buffers taken out"
  return [expr {$delayed + [llength $removed]}]
}

set lib_corner FF
source [file join [file dirname [info script]] trc_top_setup.tcl]
read_db $top_build/route_guides.odb

# constrain with the tree built
set ::clock_tree_built 1
source [file join [file dirname [info script]] trc_top_constrain.tcl]
set_thread_count $::env(NUM_CORES)
set balance_prefix clock_leaf_balance
source [file join [file dirname [info script]] trc_top_clock.tcl]

# Balance on the global route's parasitics, and reroute what changed. The delays are those of each buffer at
# FF ahead of a leaf driver, from the kit's tables at a 20 ps input slew.
estimate_parasitics -global_routing
report_worst_slack -min
global_route -start_incremental
set edits [balance_leaves_to_median 9.0 22.0 {BUFx4f_ASAP7_75t_L 13.0 BUFx4_ASAP7_75t_L 19.0}]
assign_ndr -ndr clock_spacing -all_clocks
detailed_placement
global_route -end_incremental -congestion_report_file $top_build/reports/leaf_balance_congestion.rpt
check_placement -verbose

# the leaves after the balance
estimate_parasitics -global_routing
foreach leaf [register_leaves] {
  dict lappend after [lindex $leaf 2] [lindex $leaf 3]
}
dict for {clock means} $after {
  puts [format "leaf balance: after, %s %d leaves, %.1f to %.1f ps, median %.1f ps" $clock [llength $means] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [leaf_median $means]]
}
report_worst_slack -max
report_worst_slack -min

write_db $top_build/leaf_balance.odb
