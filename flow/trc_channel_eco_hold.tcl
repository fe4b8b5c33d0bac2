# trc_channel hold ECO on the routed database, at the fast corner on the extraction
#
# Hold is repaired at global route with a margin, but the extraction can read a path up to about 10 ps worse
# than the global route's estimate: in run 21's first partition build the global route left every endpoint
# at 17.3 ps or more, and sign-off read 8.4 ps at FF on a scan input (u_write_fifo/u_lane0/
# g_entry[1].entry[61]/SI). Raising the global route's margin from 18 to 22 ps would have added 1,446 hold
# buffers (105 um2) to reach those few endpoints, so the few paths below the ECO's margin on the extraction
# are repaired here, and only their nets and their neighbours' are routed again.

set lib_corner FF
source [file join [file dirname [info script]] trc_channel_setup.tcl]
source [file join [file dirname [info script]] trc_eco_route.tcl]

read_stage $build_dir/8_2_clock_trim_fast.odb

# Read the extraction before the constraints, as sign-off does, and constrain with the tree built. The clock
# trim's Vt swaps kept every wire, so the detailed route's extraction holds.
read_spef $build_dir/8_1_detail_route.spef
set ::clock_tree_built 1
constrain_stage
puts "eco: 8_2_clock_trim_fast at FF on the detailed route's extraction"
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

# the new and moved cells, and their neighbours in their rows, whose pins the router may reach differently
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  }
}
set margin [expr {[$block getDbUnitsPerMicron] / 2}]
set touched [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && ([$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin
        || [$other_box yMax] < [$box yMin] || [$other_box yMin] > [$box yMax])} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "eco: [llength $changed] cells new or changed, [dict size $touched] nets to reroute"

global_route -end_incremental -congestion_report_file $report_dir/8_3_congestion_eco.rpt
if {[dict size $touched]} {
  foreach net [pin_edge_nets $block] {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  detailed_route -output_drc $report_dir/8_3_eco_drc.rpt -verbose 1
  if {[file size $report_dir/8_3_eco_drc.rpt] > 0} {
    write_db $build_dir/8_3_eco_hold_failed.odb
    error "the ECO's detailed route left markers in $report_dir/8_3_eco_drc.rpt"
  }
}
report_design_area

write_db $build_dir/8_3_eco_hold.odb
