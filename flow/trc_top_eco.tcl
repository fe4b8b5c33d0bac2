# trc_top timing ECO on the routed database

# Setup is repaired at the slow corner and hold at the fast corner, each in a session of its own
set step $::env(TOP_ECO_STEP)
set steps {setup {SS detail_route eco_setup} hold {FF eco_setup eco_hold}}
if {![dict exists $steps $step]} {
  error "set TOP_ECO_STEP to setup or hold"
}
lassign [dict get $steps $step] lib_corner input output
source [file join [file dirname [info script]] trc_top_setup.tcl]
read_db $top_build/$input.odb

# constrain with the tree built
set ::clock_tree_built 1
source [file join [file dirname [info script]] trc_top_constrain.tcl]
set_thread_count $::env(NUM_CORES)

# Read the routed wires' parasitics, extracted in a session of their own, because extraction drops the
# router's patches from the database. Nets that the repair changes fall back to placement estimates,
# not to wire load models.
estimate_parasitics -placement
read_spef $top_build/$input.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# note every cell's master and place, to find what the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair with a small margin
global_route -start_incremental
if {$step eq "setup"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5
} else {
  repair_timing -hold -hold_margin 5
}
detailed_placement
check_placement

# collect the nets of new, resized and moved cells
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "[dict size $touched] nets touched by the repair"

# Reroute the touched nets from new guides. With nothing touched the routing stands as it was.
global_route -end_incremental -congestion_report_file $top_build/reports/${output}_congestion.rpt
if {[dict size $touched]} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $top_build/reports/${output}_drc.rpt -verbose 1
}
report_design_area

write_db $top_build/$output.odb
