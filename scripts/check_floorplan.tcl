# trc_channel floorplan and scan check

set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/trc_channel_settings.tcl"}]
source $settings
set limits_file signoff/trc_channel.limits.toml
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$build_dir/5_5_detail_place.odb"}]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

# read both databases
foreach path [list $floorplan_db $placed_db] {
  if {![file exists $path]} {
    puts "FAIL $path is missing"
    exit 1
  }
}
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "checking $placed_db against $settings"

# Utilization at the floorplan: the synthesized cells over the core, within the stated tolerance
set floorplan_block [[$floorplan getChip] getBlock]
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {$cell_area / (double([$core dx]) * [$core dy])}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "floorplan utilization %.3f is not within %.3f of %.3f" $utilization $utilization_tolerance $target_utilization]
} else {
  pass [format "floorplan utilization %.3f (target %.2f, tolerance %.2f)" $utilization $target_utilization $utilization_tolerance]
}

# Routing layers: the flow's top layer is the limits' top layer, and no pin or grid wire lies above it
set limit_layer ""
set section ""
set stream [open $limits_file]
foreach line [split [read $stream] "\n"] {
  regexp {^\s*\[([^\]]+)\]} $line -> section
  if {$section eq "routing"} {
    regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> limit_layer
  }
}
close $stream
if {$limit_layer eq ""} {
  fail "no routing top_layer in $limits_file"
} elseif {$max_routing_layer ne $limit_layer} {
  fail "flow routes up to $max_routing_layer, the limit is $limit_layer"
} else {
  pass "flow routes up to $max_routing_layer"
}
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
if {[llength $high]} {
  fail "above $limit_layer: [lsort -unique $high]"
} else {
  pass "no pin or grid wire above $limit_layer"
}

# Pin sides: res_data and res_valid on the south edge in bit order, every other signal on the north edge,
# clk_core at its middle, supply pins on the top layer
set die [$block getDieArea]
set south {}
set misplaced {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [$bterm getBBox]
  set side [expr {[$box yMin] == [$die yMin] ? "south" : ([$box yMax] == [$die yMax] ? "north" : "other")}]
  set wanted [expr {[string match res_* $name] ? "south" : "north"}]
  if {$side ne $wanted} {
    lappend misplaced "$name ($side)"
  }
  if {$side eq "south"} {
    set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 1000}]
    lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $bit $name]
  }
  if {$name eq "clk_core"} {
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
    if {$offset > 0.5} {
      lappend misplaced [format "clk_core (%.2f um from the middle)" $offset]
    }
  }
}
if {[llength $misplaced]} {
  fail "pins off their side: [lrange $misplaced 0 9] ([llength $misplaced] in all)"
} else {
  pass "[llength [$block getBTerms]] pins on their sides, clk_core at the middle of the north edge"
}
set bits [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
if {$bits ne [lsort -integer $bits] || [llength $bits] != 129} {
  fail "south pins are not res_data\[0\] to res_data\[127\], then res_valid, from west to east"
} else {
  pass "south pins in bit order"
}
if {![llength $supply_layers] || [lsort -unique $supply_layers] ne $limit_layer} {
  fail "supply pins on [lsort -unique $supply_layers], not $limit_layer"
} else {
  pass "supply pins on $limit_layer"
}

# Macros: each one needs a halo
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getHalo] eq "NULL"} {
      fail "macro [$inst getName] has no halo"
    }
  }
}
pass "$macros macros"

# follow a net forwards through buffers and inverters to its sink pins and ports, as {port name} or {pin object}
proc sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  return $found
}

# follow a clock pin backwards through buffers, inverters and clock gates to its chain's root
proc chain_of {iterm} {
  global scan_chain_roots
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      set chain [lsearch -exact $scan_chain_roots [$bterm getName]]
      if {$chain >= 0} {
        return $chain
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    set chain 0
    foreach root $scan_chain_roots {
      if {[string match $root [$inst getName]]} {
        return $chain
      }
      incr chain
    }
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return -1
    }
  }
  return -1
}

# Scan: every flop is a scan flop with its enable on scan_en, and lies on exactly one chain of its own clock
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    # spare flops are counted apart: the spare check holds their pins on a tie
    incr spare_flops [regexp {^SDF} $master_name]
  } elseif {[regexp {^SDF} $master_name]} {
    lappend flops [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    fail "[$inst getName] is a $master_name, not a scan flop"
  }
}
set enabled {}
foreach sink [sinks [[$block findBTerm $scan_enable_port] getNet]] {
  lassign $sink kind object
  if {$kind eq "pin" && [[$object getMTerm] getName] eq "SE"} {
    lappend enabled [[$object getInst] getName]
  }
}
set unenabled [expr {[llength $flops] - [llength [lsort -unique $enabled]]}]
if {$unenabled} {
  fail "$unenabled scan flops without scan_en"
} else {
  pass "[llength $flops] scan flops, every one on scan_en ($spare_flops spare flops apart)"
}

set visited [dict create]
for {set chain 0} {$chain < [llength $scan_chain_roots]} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set status ""
  while {$status eq ""} {
    set scan_inputs {}
    set ends 0
    foreach sink [sinks $net] {
      lassign $sink kind object
      if {$kind eq "port"} {
        if {$object eq "scan_out\[$chain\]"} {
          incr ends
        }
      } elseif {[[$object getMTerm] getName] eq "SI"} {
        lappend scan_inputs [$object getInst]
      }
    }
    if {[llength $scan_inputs] == 0 && $ends == 1} {
      set status end
    } elseif {[llength $scan_inputs] != 1} {
      set status "a net with [llength $scan_inputs] scan inputs and $ends chain ends after $length flops"
    } else {
      set inst [lindex $scan_inputs 0]
      set name [$inst getName]
      if {[dict exists $visited $name]} {
        set status "$name reached twice"
      } elseif {[chain_of [$inst findITerm CLK]] != $chain} {
        set status "$name is clocked from another root"
      } else {
        dict set visited $name $chain
        incr length
        set net [[$inst findITerm QN] getNet]
      }
    }
  }
  if {$status eq "end"} {
    pass "chain $chain ([lindex $scan_chain_roots $chain]): $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  } else {
    fail "chain $chain ([lindex $scan_chain_roots $chain]): $status"
  }
}
set missing [expr {[llength $flops] - [dict size $visited]}]
if {$missing} {
  fail "$missing scan flops on no chain"
} else {
  pass "every scan flop on a chain"
}

# Spare cells: count, mix, area share, ties and distance
source [file join [file dirname [info script]] check_spares.tcl]
foreach result [spare_check $spare_prefix $spare_masters $spare_tie_master $spare_tie_pin $spare_clusters \
  $spare_radius $spare_share_range] {
  lassign $result ok message
  if {$ok} {
    pass $message
  } else {
    fail $message
  }
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
