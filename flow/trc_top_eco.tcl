# trc_top timing ECO on the routed database

# Setup is repaired at the slow corner and hold at the fast corner, each in a session of its own, and hold in
# scan shift mode at FF and at SS in two more. Shift hold was otherwise repaired only at global route (margin
# 14.7 ps, at FF): in run 22 sign-off read +2.2 ps at FF on s_axil_araddr[6], and the flat timing of both
# levels -1.6 ps at SS on s_axil_wdata[21] into the register port, where the top alone read +5.6 ps, since
# over both levels the input delays refer to an earlier register (a partition's). The margin at SS covers
# that 7.2 ps. With 5 ps at FF, run 25's sign-off read +4.5 ps there on rst_n into
# u_reset_input/block_reset_first_n after the later steps, against release 1.2's margin of 5 ps: 8 ps at FF.
set step $::env(TOP_ECO_STEP)
set steps {setup {SS detail_route eco_setup} hold {FF eco_setup eco_hold} shift_ff {FF eco_hold eco_shift_ff}
  shift_ss {SS eco_shift_ff eco_shift_ss} limits {SS eco_shift_ss eco_limits}}
set shift_hold_margins {shift_ff 8 shift_ss 12}
if {![dict exists $steps $step]} {
  error "set TOP_ECO_STEP to setup, hold, shift_ff, shift_ss or limits"
}
lassign [dict get $steps $step] lib_corner input output
source [file join [file dirname [info script]] trc_top_setup.tcl]

# pin_edge_nets: nets that end on a gcell line inside one of their own pins
source [file join [file dirname [info script]] trc_eco_route.tcl]
read_db $top_build/$input.odb

# Read the routed wires' parasitics, extracted in a session of their own, because extraction drops the
# router's patches from the database, and read them before the constraints as sign-off does. Constrain
# with the tree built.
set eco_spef $top_build/$input.spef
set parasitics_file $eco_spef
set ::clock_tree_built 1
if {[dict exists $shift_hold_margins $step]} {
  set mode_sdc $::env(TOP_SHIFT_SDC)
}
source [file join [file dirname [info script]] trc_top_constrain.tcl]
if {[dict exists $shift_hold_margins $step]} {
  # Free test_mode again, as at global route: OpenSTA passes no edge through a clock gate whose test enable
  # is held at 1, and the registers behind the gates would go untimed
  unset_case_analysis [get_ports test_mode]
}
set_thread_count $::env(NUM_CORES)
puts "eco: $input at $lib_corner on its own extraction, as sign-off reads it"
report_worst_slack -max
report_worst_slack -min
report_tns

# note every cell's master and place, to find what the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Trim the clock tree's leaves on the extracted parasitics at the slow corner, where the global route's
# estimates had scattered them, before the setup repair reads the tree. The trim swaps Vt and adds no cell.
global_route -start_incremental
if {$step eq "setup"} {
  set balance_prefix clock_eco_balance
  source [file join [file dirname [info script]] trc_top_clock.tcl]
  if {[split_mixed_leaves BUFx8_ASAP7_75t_L]} {
    refresh_parasitics spef
  }
  trim_leaves_vt "" spef 0.95
  balance_trunk [top_register_sinks] [partition_clock_pins] [partition_insertion $::env(CHANNEL_LIB)] spef 10.0
  puts "clock: $balance_index delay buffers added"
  assign_ndr -ndr clock_spacing -all_clocks
}

# Repair with a margin. In run 11 this session read setup 9 ps better than sign-off after the trunk's
# rebalance, and flat timing read the output ports another 8 ps worse, against the mean register arrival
# over both levels, which the partitions' earlier registers set. A margin of 5 ps left -0.1 ps there.
# Read the parasitics again before the repair, which otherwise stopped on EST-0104 (inconsistent parasitics
# state) after the leaf trim in run 15b
estimate_parasitics -placement
read_spef $eco_spef
source [file join [file dirname [info script]] trc_top_power.tcl]
if {$step eq "setup"} {
  repair_design -slew_margin 10 -cap_margin 10
  # partition input pins that the views time at a slew far beyond their characterization (trc_top_view_pins.tcl),
  # buffered before the setup repair, which then times the slow edge on the top's own cell
  source [file join [file dirname [info script]] trc_top_view_pins.tcl]
  puts "eco: [buffer_view_pins 20.0] partition input pins buffered for the views' input slew"
  # No buffer removal: removing a buffer merges two routed nets, and the incremental global route then stopped
  # the stage with GRT-0703 (no segment at a pin) in the release run of d0238d6.
  repair_timing -setup -setup_margin 20 -skip_buffer_removal
  mend_limit_pins
} elseif {$step eq "hold"} {
  repair_timing -hold -hold_margin 5
} elseif {[dict exists $shift_hold_margins $step]} {
  repair_timing -hold -hold_margin [dict get $shift_hold_margins $step]
} else {
  # The slew and capacitance limits bind at SS, after the hold repair at FF has added its buffers
  puts "eco: [mend_limit_pins] pins mended for slew and capacitance limits"
}
detailed_placement
check_placement

# Collect the nets of new, resized and moved cells, and of the cells beside them in their rows. The router
# stopped on an untouched pin beside a new cell with DRT-1231 (no access point) when only the first were
# rerouted.
set bucket [expr {5 * [$block getDbUnitsPerMicron]}]
set buckets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend buckets [list [expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]] $inst
}
# A swap between Vt flavours keeps the footprint and the pins, so it needs no reroute of its own. The
# incremental global route below still drops the wires of its nets, and the router routes them again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {$was eq $now || ([lrange $was 1 2] eq [lrange $now 1 2]
        && [regsub {_ASAP7_75t_[LRS]L?$} [lindex $was 0] ""] eq [regsub {_ASAP7_75t_[LRS]L?$} [lindex $now 0] ""])} {
      continue
    }
  }
  lappend changed $inst
}
set margin [expr {[$block getDbUnitsPerMicron] / 2}]
set touched [dict create]
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set cells [list $inst]
  foreach column [list [expr {[$box xMin] / $bucket - 1}] [expr {[$box xMin] / $bucket}] [expr {[$box xMin] / $bucket + 1}]] {
    foreach row [list [expr {[$box yMin] / $bucket - 1}] [expr {[$box yMin] / $bucket}] [expr {[$box yMin] / $bucket + 1}]] {
      if {![dict exists $buckets [list $column $row]]} {
        continue
      }
      foreach other [dict get $buckets [list $column $row]] {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMax] >= [$box xMin] - $margin && [$other_box xMin] <= [$box xMax] + $margin
            && [$other_box yMax] >= [$box yMin] && [$other_box yMin] <= [$box yMax]} {
          lappend cells $other
          incr neighbours
        }
      }
    }
  }
  foreach cell $cells {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
# Reroute the nets of the markers that the last stage's router left too
set markers 0
if {[file exists $top_build/reports/${input}_drc.rpt]} {
  set stream [open $top_build/reports/${input}_drc.rpt]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
      incr markers
    }
  }
  close $stream
}
puts "[llength $changed] cells changed, $neighbours neighbours, $markers nets at the last stage's markers, [dict size $touched] nets to reroute"

# Reroute the touched nets from new guides. With nothing touched the routing stands as it was.
global_route -end_incremental -congestion_report_file $top_build/reports/${output}_congestion.rpt
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets without a wire after the incremental global route"
# Route the nets that end on a gcell line inside their own pin again too (see pin_edge_nets)
set edge_nets [pin_edge_nets $block]
foreach net $edge_nets {
  dict set touched [$net getName] $net
}
puts "eco: [llength $edge_nets] nets end on a gcell line inside their own pin, [dict size $touched] nets to reroute"
if {[dict size $touched]} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal M2-M7 -clock M4-M7

  # The markers that the last stage left sat around a pin without an access point, which a local reroute did
  # not mend: route every net again from its guides then.
  if {$markers} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: the last stage left markers, so every net is routed again from its guides"
  }

  # After DRT-1231 (a pin without an access point), route every net again from its guides. Destroying the
  # wires around the pin that the log named left the same pin without access and 74 markers in run 11.
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    if {![catch {detailed_route -output_drc $top_build/reports/${output}_drc.rpt -verbose 1} message]} {
      break
    }
    if {$attempt == 2} {
      error "detailed route failed again: $message"
    }
    set rerouted 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    puts "eco: detailed route failed ($message), routing all $rerouted nets again from their guides"
    # The failed call leaves its markers in the router: the next call in this session counts them and writes
    # them to the report, but no worker checks them again (1,571 markers over 60 iterations in run 14, where
    # the wires had none). pin_access starts the router over from the database.
    pin_access
  }
}
report_design_area

write_db $top_build/$output.odb
