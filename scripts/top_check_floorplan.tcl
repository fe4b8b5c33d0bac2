# trc_top floorplan and scan check

# read the placed database and the functional mode
source flow/trc_top_setup.tcl
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$top_build/placed.odb"}]
if {![file exists $check_db]} {
  puts "FAIL $check_db is missing"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $check_db
read_sdc $::env(TOP_SDC)
puts "checking $check_db"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0
proc check {ok message} {
  global passed failed
  if {$ok} {
    puts "ok   $message"
    incr passed
  } else {
    puts "FAIL $message"
    incr failed
  }
}
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# gather the macros by master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set partitions [macros_of trc_channel]
set maps [macros_of fakeram_256x128]
set banks [macros_of fakeram_256x64]
check [expr {[llength $partitions] == 4 && [llength $maps] == 4 && [llength $banks] == 8}] \
  "4 partitions, 4 probe maps and 8 banks ([llength $partitions], [llength $maps], [llength $banks])"

# Partitions: one row in R0 along the south edge, above the band of port buffer rows, west to east in
# channel order, channels of 12 um at most
set core [$block getCoreArea]
set die [$block getDieArea]
set part_w [[[lindex $partitions 0] getMaster] getWidth]
set first_y [[[lindex $partitions 0] getBBox] yMin]
set previous ""
foreach part $partitions {
  set box [$part getBBox]
  check [expr {[$part getOrient] eq "R0" && [$box yMin] == $first_y && [$box yMin] > [$core yMin] && [$box yMin] <= 6 * $dbu}] \
    "[$part getName] in R0 along the south edge at x [um [$box xMin]], y [um [$box yMin]]"
  if {$previous ne ""} {
    set channel [expr {[$box xMin] - [[$previous getBBox] xMax]}]
    check [expr {$channel > 0 && $channel <= 12 * $dbu}] "channel west of [$part getName]: [um $channel] um"
  }
  set previous $part
}

# Die width: four partitions, three channels and 20 um of margin, within a column grid step on each side
set first_x [[[lindex $partitions 0] getBBox] xMin]
set last_x [[[lindex $partitions end] getBBox] xMax]
set margin [expr {[$die dx] - ($last_x - $first_x)}]
check [expr {abs($margin - 20 * $dbu) <= 2 * 0.432 * $dbu}] "die width [um [$die dx]] um leaves [um $margin] um of margin"

# SRAMs: each channel's probe map (MY, pins east) and stacked banks (R0, pins west) above its partition
for {set c 0} {$c < [llength $partitions]} {incr c} {
  set part_box [[lindex $partitions $c] getBBox]
  set map [lindex $maps $c]
  set map_box [$map getBBox]
  set lower [[lindex $banks [expr {2 * $c}]] getBBox]
  set upper_inst [lindex $banks [expr {2 * $c + 1}]]
  set upper [$upper_inst getBBox]
  check [expr {[$map getOrient] eq "MY" && [[lindex $banks [expr {2 * $c}]] getOrient] eq "R0" && [$upper_inst getOrient] eq "R0"}] \
    "channel $c: probe map in MY, banks in R0"
  check [expr {[$map_box xMin] >= [$part_box xMin] && [$lower xMax] <= [$part_box xMax] && [$map_box yMin] >= [$part_box yMax]}] \
    "channel $c: SRAMs above the partition's span"
  set stack_gap [expr {[$upper yMin] - [$lower yMax]}]
  check [expr {[$upper xMin] == [$lower xMin] && $stack_gap > 0 && $stack_gap <= 2 * $dbu}] \
    "channel $c: banks stacked [um $stack_gap] um apart"
  set gap [expr {[$lower xMin] - [$map_box xMax]}]
  check [expr {$gap >= 20 * $dbu && $gap <= 30 * $dbu}] "channel $c: [um $gap] um of logic between probe map and banks"
}

# Macros: inside the die, on the manufacturing grid, no overlap
set macros [concat $partitions $maps $banks]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach macro $macros {
  set box [$macro getBBox]
  check [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]
    && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && [$macro isFixed]}] \
    "[$macro getName] fixed inside the die on the grid"
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
check [expr {$overlaps == 0}] "macros overlap nowhere ($overlaps overlaps)"

# Keep-outs: no standard cell within 2 um of a macro
set halo [expr {2 * $dbu - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
        && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      break
    }
  }
}
check [expr {$intruders == 0}] "no cell within 2 um of a macro ($intruders cells)"

# Pins: result bits south in front of their partition in bit order, evaluation port west level with
# the macro row, everything else north, clk_core and scan_clk at the middle of the north edge
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return none
}
set macro_bottom [[[lindex $maps 0] getBBox] yMin]
set macro_top [[[lindex $banks 1] getBBox] yMax]
set wrong_side {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [side_of $bterm]
  set box [$bterm getBBox]
  if {[regexp {^res(\d)_} $name -> c]} {
    set part_box [[lindex $partitions $c] getBBox]
    if {$side ne "south" || [$box xMin] < [$part_box xMin] || [$box xMax] > [$part_box xMax]} {
      lappend wrong_side $name
    }
  } elseif {[string match eval_* $name]} {
    if {$side ne "west" || [$box yMin] < $macro_bottom || [$box yMax] > $macro_top} {
      lappend wrong_side $name
    }
  } elseif {$side ne "north"} {
    lappend wrong_side $name
  }
}
check [expr {[llength $wrong_side] == 0}] "every port on its side ([llength $wrong_side] misplaced: [lrange $wrong_side 0 4])"
for {set c 0} {$c < 4} {incr c} {
  set last -1
  set in_order 1
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[string match "res${c}_data*" [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  foreach bit [lsort -dictionary $bits] {
    set x [[[$block findBTerm $bit] getBBox] xMin]
    if {$x <= $last} {
      set in_order 0
    }
    set last $x
  }
  check $in_order "res${c}_data in bit order from west to east"
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {clk_core scan_clk} {
  set box [[$block findBTerm $name] getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}]
  check [expr {$offset <= 5 * $dbu}] "$name [um $offset] um from the middle of the north edge"
}

# Routing layers: signal pins and wires on M7 at most, supply on M9 at most
set top_signal [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set top_supply [[[ord::get_db_tech] findLayer M9] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_supply} {
          incr high
        }
      }
    }
  }
}
check [expr {$high == 0}] "pins on M7 and supply on M9 at most ($high shapes above)"

# Size: the top's own cells against the specification's ceiling
set limit [exec sed -n {s/^cells *= *\([0-9]*\).*/\1/p} signoff/trc_top.limits.toml]
# (taps, fillers and decaps, which a final database holds, are physical cells and not counted)
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
  }
}
check [expr {$limit ne "" && $cells <= $limit}] "$cells cells of own logic (ceiling $limit)"

# Scan: every flop is a scan flop on one of three chains, scan_in[k] to scan_out[k], each on one clock
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    if {[string match ${spare_prefix}* [$inst getName]]} {
      # spare flops are counted apart: the spare check holds their pins on a tie
      incr spare_flops
    } else {
      lappend flops [$inst getName]
    }
  }
}
set non_scan [lsearch -all -inline -not -glob [lmap name $flops {[[$block findInst $name] getMaster] getName}] SDF*]
check [expr {[llength $non_scan] == 0}] \
  "[llength $flops] flops, [llength $non_scan] without scan ($spare_flops spare flops apart)"
# follow a net through repair buffers and inverters to the scan input or port that it reaches
proc chain_step {net port_name} {
  set nets [list $net]
  set found [list "" 0]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port_name] >= 0} {
      lset found 1 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lset found 0 $inst
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chained 0
foreach k {0 1 2} clock_name {clk_core clk_h clk_q} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set clocks {}
  set reached 0
  while {$length <= [llength $flops]} {
    lassign [chain_step $net "scan_out\[$k\]"] inst reached
    if {$inst eq ""} {
      break
    }
    incr length
    foreach clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {
      if {[lsearch -exact $clocks [get_name $clock]] < 0} {
        lappend clocks [get_name $clock]
      }
    }
    set net [[$inst findITerm QN] getNet]
  }
  check [expr {$reached && $length > 0 && $clocks eq [list $clock_name]}] \
    "chain $k: $length flops from scan_in\[$k\] to scan_out\[$k\] on $clocks"
  incr chained $length
}
check [expr {$chained == [llength $flops]}] "$chained of [llength $flops] flops on the top's chains"

# Spare cells: count, mix, area share, ties and distance
source [file join [file dirname [info script]] check_spares.tcl]
foreach result [spare_check $spare_prefix $spare_masters $spare_tie_master $spare_tie_pin $spare_clusters \
  $spare_radius $spare_share_range] {
  check {*}$result
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
