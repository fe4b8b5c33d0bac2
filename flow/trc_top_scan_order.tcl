# trc_top scan chains in clock tree order

source [file join [file dirname [info script]] trc_top_setup.tcl]
read_db $top_build/cts.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set chain_clocks {clk_core clk_h clk_q}

# Position on a Hilbert curve of 1024 by 1024 cells over the die, so that sorting keeps neighbours together
proc hilbert_index {inst} {
  set die [[ord::get_db_block] getDieArea]
  set span [expr {max([$die dx], [$die dy])}]
  lassign [$inst getLocation] x y
  set size 1024
  set x [expr {min($size - 1, int(double($x - [$die xMin]) / $span * $size))}]
  set y [expr {min($size - 1, int(double($y - [$die yMin]) / $span * $size))}]
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Clock path of a register from the root down: buffers, inverters and clock gates, up to the clock mux or
# a port
proc clock_path {inst} {
  set path {}
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$cell findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } else {
      set path [linsert $path 0 $cell]
      break
    }
    set path [linsert $path 0 $cell]
  }
  return $path
}

# Sort key of a register: each cell on its clock path by its place on the curve, the register last. Sorting
# the keys walks the tree branch by branch, so the registers of one leaf follow each other.
set serial [dict create]
proc order_key {inst} {
  global serial
  set key ""
  foreach cell [concat [clock_path $inst] [list $inst]] {
    set name [$cell getName]
    if {![dict exists $serial $name]} {
      dict set serial $name [dict size $serial]
    }
    append key [format "%07d%06d" [hilbert_index $cell] [dict get $serial $name]]
  }
  return $key
}

# find the net behind a chain's scan-in buffer
proc scan_in_net {chain} {
  set block [ord::get_db_block]
  set loads [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "scan_in\[$chain\] does not drive exactly one buffer"
  }
  return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# find each chain's registers by tracing it from its scan-in buffer to its scan-out buffer
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [scan_in_net $chain]
  set out_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set registers {}
  while {1} {
    set next ""
    set pending [list $net]
    while {[llength $pending] && $next eq ""} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        set cell [$iterm getInst]
        set term [[$iterm getMTerm] getName]
        if {$term eq "SI" && [string match SDF* [[$cell getMaster] getName]]} {
          set next $cell
          break
        }
        if {$cell eq $out_buffer && $term eq "A"} {
          return $registers
        }
        # follow the wire buffers that repair put on long scan nets
        if {$term eq "A" && [string match BUF* [[$cell getMaster] getName]] && ![$iterm isOutputSignal]} {
          lappend pending [[$cell findITerm Y] getNet]
          lappend ::wire_buffers $cell
        }
      }
    }
    if {$next eq ""} {
      error "chain $chain breaks after [llength $registers] registers"
    }
    lappend registers $next
    set net [[$next findITerm QN] getNet]
  }
}

# Remove the wire buffers left driving nothing once their scan loads are taken away
proc remove_dead_buffers {buffers} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    set kept {}
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
    set buffers $kept
  }
  return $removed
}

# note each flop's clock leaf, for the hop report
proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc leaf_parent {inst} {
  set driver [[leaf_net $inst] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc hop_report {label registers} {
  set same_leaf 0
  set same_parent 0
  set length 0
  foreach previous [lrange $registers 0 end-1] current [lrange $registers 1 end] {
    if {[leaf_net $previous] eq [leaf_net $current]} {
      incr same_leaf
    } elseif {[leaf_parent $previous] ne "" && [leaf_parent $previous] eq [leaf_parent $current]} {
      incr same_parent
    }
    lassign [$previous getLocation] x0 y0
    lassign [$current getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "scan order: %s %d hops, %d on one leaf, %d on sibling leaves, %d others, %.0f um between registers" \
    $label [expr {[llength $registers] - 1}] $same_leaf $same_parent \
    [expr {[llength $registers] - 1 - $same_leaf - $same_parent}] [expr {double($length) / $dbu}]]
}

# Restitch each chain in the order of its registers' clock paths. The chains keep their registers, clocks
# and ports, and the scan-in and scan-out buffers stay where the scan stage put them.
set wire_buffers {}
set report [open $top_build/scan_chains.txt w]
foreach chain {0 1 2} {
  set registers [trace_chain $chain]
  hop_report "chain $chain placed" $registers
  set keyed [lmap inst $registers {list [order_key $inst] $inst}]
  set ordered [lmap entry [lsort -index 0 $keyed] {lindex $entry 1}]

  # take every scan input and the scan-out buffer off its net, then connect them in the new order
  set out_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  foreach inst $ordered {
    [$inst findITerm SI] disconnect
  }
  [$out_buffer findITerm A] disconnect
  set previous [scan_in_net $chain]
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "$chain [lindex $chain_clocks $chain] [$inst getName]"
  }
  [$out_buffer findITerm A] connect $previous
  hop_report "chain $chain clock order" $ordered
  puts "scan order: chain $chain ([lindex $chain_clocks $chain]) [llength $ordered] registers"
}
close $report
# The wire buffers in the order of their names: a handle's text holds a memory address, so an order taken
# from handles changes from run to run, and with it the order in which cells and nets are destroyed and the
# ids that later objects get (runs 16 and 20 parted at this stage)
set buffer_names [lsort -unique [lmap inst $wire_buffers {$inst getName}]]
set buffers [lmap name $buffer_names {$block findInst $name}]
puts "scan order: [remove_dead_buffers $buffers] of [llength $buffers] wire buffers left without loads removed"

# Check that every chain traces again from port to port with its length
foreach chain {0 1 2} {
  puts "scan order: chain $chain traces [llength [trace_chain $chain]] registers"
}

# Buffer the new scan nets that run between leaves, with scan_en and test_mode free as at the first repair
set ::clock_tree_built 1
source [file join [file dirname [info script]] trc_top_constrain.tcl]
set_thread_count $::env(NUM_CORES)
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement

write_db $top_build/scan_order.odb
