# Estimate the top's own power and cell area of a database before sign-off, by kind of cell, to judge a
# flow change at placement or global route.
#
# Power is OpenSTA's at TT with placement parasitics and the workload activity of an earlier sign-off run
# of the top: its Liberty list, functional and port constraints and activity annotation are read from that
# run's folder. Pins that the earlier run did not annotate take OpenSTA's propagated activity, except the
# buffers behind a clock gate, which take the gate output's annotated activity (OpenSTA would give them the
# full clock rate). On run 15b's final database this read 6.695 mW against sign-off's 6.628 mW.
#
#   ESTIMATE_ODB=build/top/global_route_shift.odb ESTIMATE_SIGNOFF=build/top/signoff \
#     openroad -exit -no_init scripts/top_power_estimate.tcl

foreach name {ESTIMATE_ODB ESTIMATE_SIGNOFF FLOW_HOME} {
  if {![info exists ::env($name)]} {
    error "set $name"
  }
}
set signoff_dir $::env(ESTIMATE_SIGNOFF)
foreach file [list power/power.tcl power/mode.sdc power/ports.sdc activity/activity.tcl] {
  if {![file readable $signoff_dir/$file]} {
    error "no $signoff_dir/$file: the sign-off run's power check did not run there"
  }
}

# the sign-off run's Liberty list, from the line of its power script that sets it
set stream [open $signoff_dir/power/power.tcl]
set script [read $stream]
close $stream
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $script -> libs_words]} {
  error "no Liberty list in $signoff_dir/power/power.tcl"
}
namespace eval ::so {}
set ::so::libs [eval list $libs_words]
if {[llength $::so::libs] < 10} {
  error "only [llength $::so::libs] Liberty files in $signoff_dir/power/power.tcl"
}
suppress_message STA 1212
foreach lib $::so::libs {
  if {![file readable $lib]} {
    error "Liberty file $lib is missing"
  }
  read_liberty $lib
}

read_db $::env(ESTIMATE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc $signoff_dir/power/mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc
source $signoff_dir/activity/activity.tcl
if {[array size ::so::activity] < 1000} {
  error "only [array size ::so::activity] annotated pins in $signoff_dir/activity/activity.tcl"
}

# buffers behind a clock gate take the gate output's activity
set block [ord::get_db_block]
set gated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set key [string map {\\ {} / .} "[$inst getName].GCLK"]
  if {![info exists ::so::activity($key)]} {
    error "no activity for $key in the sign-off run"
  }
  set activity $::so::activity($key)
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$load getMaster] getName]]} {
        continue
      }
      lappend nets [[$load findITerm Y] getNet]
      foreach pin_name {A Y} {
        sta::set_power_pin_activity [get_pins "[string map {\\ {}} [$load getName]]/$pin_name"] {*}$activity
      }
      incr gated
    }
  }
}
puts "estimate: $gated buffers behind clock gates take their gate's activity"

# sum by kind: the clock tree's balance buffers, the rest of the clock tree, flops, clock gates, hold
# buffers, the placement repair's buffers and the rest
proc cell_kind {name cell} {
  if {[string match SDF* $cell] || [string match DFF* $cell]} {
    return flops
  } elseif {[string match ICG* $cell]} {
    return clock_gates
  } elseif {[string match clock_balance* $name] || [string match clock_eco_balance* $name]} {
    return clock_balance
  } elseif {[regexp {clk|clock} $name]} {
    return clock_tree
  } elseif {[regexp {(^|/)hold[0-9]+$} $name]} {
    return hold_buffers
  } elseif {[string match place* $name]} {
    return repair_buffers
  }
  return other
}
set dbu [$block getDbUnitsPerMicron]
set kinds {flops clock_tree clock_balance clock_gates hold_buffers repair_buffers other}
foreach kind $kinds {
  dict set power $kind 0.0
  dict set area $kind 0.0
  dict set cells $kind 0
}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[string match fakeram* $cell] || $cell eq "trc_channel" || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  set name [get_full_name $inst]
  set kind [cell_kind $name $cell]
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  dict set power $kind [expr {[dict get $power $kind] + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr cells $kind
}
set total_power 0.0
set total_area 0.0
set total_cells 0
foreach kind $kinds {
  puts [format "estimate: %-15s %6d cells %8.1f um2 %8.4f mW" $kind [dict get $cells $kind] [dict get $area $kind] \
    [expr {1000 * [dict get $power $kind]}]]
  set total_power [expr {$total_power + [dict get $power $kind]}]
  set total_area [expr {$total_area + [dict get $area $kind]}]
  incr total_cells [dict get $cells $kind]
}
puts [format "estimate: %-15s %6d cells %8.1f um2 %8.4f mW" total $total_cells $total_area [expr {1000 * $total_power}]]
