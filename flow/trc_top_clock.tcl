# trc_top clock tree procedures

set delay_buffer BUFx4_ASAP7_75t_L
set balance_tolerance 12.0

# Refresh the parasitics after an edit: estimated from placement or the global route, or on the routed
# database the extracted SPEF again, with the new nets estimated from placement
proc refresh_parasitics {parasitics} {
  if {$parasitics eq "spef"} {
    estimate_parasitics -placement
    read_spef $::eco_spef
  } else {
    estimate_parasitics -$parasitics
  }
}

# name the delay buffers by stage and number
set balance_index 0
if {![info exists balance_prefix]} {
  set balance_prefix clock_balance
}

# find the scan mux that clk_core drives
proc clock_mux {} {
  set iterms [[[[ord::get_db_block] findBTerm clk_core] getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "clk_core drives [llength $iterms] pins, expected the scan mux alone"
  }
  return [[lindex $iterms 0] getInst]
}

# find a pin's location in dbu
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# list the scan flops' clock pins below a net, through buffers only
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master_name]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Find the nominal arrival (ps) of a pin's clock from the clk_core pin, midway between the early and late
# derated arrivals. A divided clock's edge time is taken off, since its latency starts at clk_core.
proc nominal_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set sum 0.0
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    set found ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        set found [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      }
    }
    $paths finish
    if {$found eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $found}]
  }
  return [expr {$sum / 2.0}]
}

# find the mean nominal arrival (ps) at a list of odb pins
proc mean_arrival {iterms} {
  sta::find_timing
  set sum 0.0
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set sum [expr {$sum + [nominal_arrival $pin]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# place a buffer on a pin's net ahead of the pin, and return the buffer
proc delay_pin {iterm master name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect [$iterm getNet]
  $iterm connect $net
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[pin_location $iterm]
  $inst setPlacementStatus PLACED
  return $inst
}

# place a buffer between a driving net and a new net, and return the new net
proc add_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output_net
}

# List the branches of the tree as {name entry_pin sinks}: the registers below each buffer on the root,
# and the registers behind each clock gate. A branch's delay is added at its entry pin.
proc register_branches {root_net} {
  set branches {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set registers [registers_below [[$inst findITerm Y] getNet]]
      if {[llength $registers]} {
        lappend branches [list [$inst getName] $iterm $registers]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set registers [registers_below [[$inst findITerm GCLK] getNet]]
      if {[llength $registers]} {
        lappend branches [list [$inst getName] [$inst findITerm CLK] $registers]
      }
    }
  }
  return $branches
}

# list each SRAM as a branch, entered at the buffer that drives its clock pin
proc sram_branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm clk]
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      lappend branches [list [$inst getName] [$driver findITerm A] [list $iterm]]
    }
  }
  return $branches
}

# Delay every branch to a target arrival, by default the latest branch's, one buffer a branch and round,
# and return the target. The target stays fixed, because a buffer (about 20 ps) would push a branch just
# short of a rising target past it. Parasitics are estimated from placement or from the global route.
proc balance_branches {branches target parasitics} {
  global delay_buffer balance_tolerance
  for {set round 1} {$round <= 16} {incr round} {
    set means [lmap branch $branches {mean_arrival [lindex $branch 2]}]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}$means]
    }
    set behind 0
    foreach branch $branches mean $means {
      if {$target - $mean > $balance_tolerance} {
        delay_pin [lindex $branch 1] $delay_buffer $::balance_prefix$::balance_index
        incr ::balance_index
        incr behind
      }
    }
    puts [format "clock: round %d, branches %.1f to %.1f ps against %.1f ps, %d delayed" $round \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $behind]
    if {!$behind} {
      break
    }
    refresh_parasitics $parasitics
  }
  foreach branch $branches mean $means {
    puts [format "clock: branch %-50s %4d sinks, mean %.1f ps" [lindex $branch 0] [llength [lindex $branch 2]] $mean]
  }
  return $target
}

# Read the partition's insertion (ps) from its view: the mean of its shortest and longest clock tree path
proc partition_insertion {liberty_file} {
  set stream [open $liberty_file]
  set liberty [read $stream]
  close $stream
  foreach role {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \S\s*values\("([0-9.]+)"\)} $role]
    if {![regexp $pattern $liberty -> value]} {
      error "no ${role}_clock_tree_path in $liberty_file"
    }
    set tree_path($role) $value
  }
  set insertion [expr {($tree_path(min) + $tree_path(max)) / 2.0}]
  puts [format "clock: partition insertion %.1f ps (clock tree path %.1f to %.1f ps)" \
    $insertion $tree_path(min) $tree_path(max)]
  return $insertion
}

# Delay the partitions' trunk until their registers meet the top's registers, less a lead, or take delay
# out of it while they come late, in one direction a call. Each delay buffer goes ahead of the spine, beside
# the trunk buffer. Before routing the partitions lead by 20 ps of the view's insertion, because their
# clock scaled less than the top's from SS to FF in run 9. In the flat clock report at global route of
# run 11, their registers came 10 ps later than the view's insertion at SS and FF alike, so the ECO aims
# at a lead of 10 ps.
proc balance_trunk {top_registers partition_pins insertion parasitics {lead 20.0}} {
  global delay_buffer balance_tolerance
  set block [ord::get_db_block]
  set spine_input [[$block findInst clock_spine] findITerm A]
  set step_kind ""
  for {set step 1} {$step <= 12} {incr step} {
    set top_arrival [mean_arrival $top_registers]
    set partition_registers [expr {[mean_arrival $partition_pins] + $insertion}]
    set offset [expr {$top_arrival - $partition_registers}]
    puts [format "clock: top registers %.1f ps, partition registers %.1f ps, offset %.1f ps" \
      $top_arrival $partition_registers $offset]
    if {$offset < $lead - $balance_tolerance && $step_kind ne "delay"} {
      if {![speed_trunk $spine_input]} {
        break
      }
      set step_kind speed
    } elseif {$offset >= $lead + $balance_tolerance && $step_kind ne "speed"} {
      set step_kind delay
      set delay [delay_pin $spine_input $delay_buffer $::balance_prefix$::balance_index]
      incr ::balance_index
      $delay setLocation {*}[[$block findInst clock_trunk] getLocation]
    } else {
      break
    }
    refresh_parasitics $parasitics
  }
  return $offset
}

# Take delay out of the partitions' trunk: size the delay buffer nearest the spine up to BUFx16f, or take it
# out once it is that size. With no delay buffer left, delay the top's own tree instead. Return 0 when
# neither can be done.
proc speed_trunk {spine_input} {
  set driver [[[$spine_input getNet] getFirstOutput] getInst]
  if {![string match *balance* [$driver getName]]} {
    return [delay_top_root]
  }
  set fastest BUFx16f_ASAP7_75t_L
  if {[[$driver getMaster] getName] ne $fastest} {
    puts "clock: trunk delay buffer [$driver getName] sized up to $fastest"
    $driver swapMaster [[ord::get_db] findMaster $fastest]
  } else {
    puts "clock: trunk delay buffer [$driver getName] taken out"
    remove_buffers [$driver getName]
  }
  return 1
}

# A register's or an SRAM's clock pin, which a leaf balance acts on. Clock gates and partitions are not leaves.
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [string match fakeram* [$master getName]]
  }
  return [string match *DF* [$master getName]]
}

# Move the registers that the tree builder left on a net of the tree's upper levels onto a buffer of their
# own at their centroid. There they came 80 ps early, and the far ones had 170 ps of clock slew at TT.
proc split_mixed_leaves {leaf_buffer} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_clock_sink $iterm]} {
        lappend sinks $iterm
      } else {
        incr others
      }
    }
    if {![llength $sinks] || !$others} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [pin_location $iterm] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set leaf_net [add_buffer clock_leaf_split$count $leaf_buffer $net \
      [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
    foreach iterm $sinks {
      $iterm connect $leaf_net
    }
    puts "clock: [llength $sinks] sinks of [$net getName] moved to clock_leaf_split$count"
    incr count
  }
  return $count
}

# List the leaves as {net entry_pin sinks}: each clock net that drives registers or SRAMs, entered at its
# driver's input
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_clock_sink $iterm]} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock leaf [$net getName] has no driver"
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master_name]} {
      set entry [[$driver getInst] findITerm A]
    } elseif {[string match ICG* $master_name]} {
      set entry [[$driver getInst] findITerm CLK]
    } else {
      error "clock leaf [$net getName] is driven by $master_name"
    }
    lappend leaves [list [$net getName] $entry $sinks]
  }
  return $leaves
}

# list the leaves later than the target, latest first
proc report_late_leaves {leaves means target} {
  set late {}
  foreach leaf $leaves mean $means {
    if {$mean - $target > $::balance_tolerance} {
      lappend late [list $mean $leaf]
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $late] 0 11] {
    lassign $entry mean leaf
    set driver [[lindex $leaf 1] getInst]
    set parent [[[[lindex $leaf 1] getNet] getFirstOutput] getInst]
    puts [format "clock: late leaf %-36s %.1f ps, %2d sinks, %s (%s) from %s" [lindex $leaf 0] $mean \
      [llength [lindex $leaf 2]] [$driver getName] [[$driver getMaster] getName] [$parent getName]]
  }
}

# Bring each leaf's mean arrival up to the target, with a delay buffer at its entry a round. The target is
# by default the 90th percentile of the leaves, not the latest one, because nearly every leaf would then take
# a buffer for the sake of a few. A leaf later than the target gets its driver one size up first.
proc balance_leaves {target parasitics {percentile 0.9}} {
  global delay_buffer balance_tolerance
  set leaves [clock_leaves]
  set means [lmap leaf $leaves {mean_arrival [lindex $leaf 2]}]
  set sorted [lsort -real $means]
  if {$target eq ""} {
    set target [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
  }
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set upsized 0
  foreach leaf $leaves mean $means {
    set inst [[lindex $leaf 1] getInst]
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$mean - $target > $balance_tolerance && $index >= 0 && $index < [llength $sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr upsized
    }
  }
  if {$upsized} {
    refresh_parasitics $parasitics
    set means [lmap leaf $leaves {mean_arrival [lindex $leaf 2]}]
  }
  puts [format "clock: %d leaves, %.1f to %.1f ps, target %.1f ps, %d late drivers upsized" [llength $leaves] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $upsized]
  report_late_leaves $leaves $means $target
  for {set round 1} {$round <= 12} {incr round} {
    set behind 0
    foreach leaf $leaves mean $means {
      if {$target - $mean > $balance_tolerance} {
        delay_pin [lindex $leaf 1] $delay_buffer $::balance_prefix$::balance_index
        incr ::balance_index
        incr behind
      }
    }
    if {!$behind} {
      break
    }
    refresh_parasitics $parasitics
    set means [lmap leaf $leaves {mean_arrival [lindex $leaf 2]}]
    puts [format "clock: leaf round %d, %d delayed, leaves now %.1f to %.1f ps against %.1f ps" $round $behind \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
  }
  return $target
}

# list the top's register clock pins on the tree's leaves, SRAMs left out
proc top_register_sinks {} {
  set sinks {}
  foreach leaf [clock_leaves] {
    foreach iterm [lindex $leaf 2] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# list the partitions' clock pins
proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "trc_channel"} {
      lappend pins [$inst findITerm clk_core]
    }
  }
  return $pins
}

# List the buffers that clock one leaf alone, its driver first: the driver and the chain of single-load
# buffers ahead of it
proc leaf_chain {entry} {
  set chain [list [$entry getInst]]
  set net [$entry getNet]
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# Bring early leaves toward the target by swapping the buffers that clock them alone from LVT to RVT, one a
# round. The footprint stays, so the routing stands: new buffers on the routed top made the router stop on
# pins beside them (DRT-1231).
proc trim_leaves_vt {target parasitics {percentile 0.95}} {
  set leaves [clock_leaves]
  set means [lmap leaf $leaves {mean_arrival [lindex $leaf 2]}]
  if {$target eq ""} {
    set sorted [lsort -real $means]
    set target [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
  }
  puts [format "clock: %d leaves, %.1f to %.1f ps, target %.1f ps" [llength $leaves] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
  set swapped 0
  for {set round 1} {$round <= 6} {incr round} {
    set changed 0
    foreach leaf $leaves mean $means {
      if {$target - $mean <= 4.0} {
        continue
      }
      foreach inst [leaf_chain [lindex $leaf 1]] {
        set name [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_L $name]} {
          set slower [[ord::get_db] findMaster [string range $name 0 end-1]R]
          if {$slower ne "NULL"} {
            $inst swapMaster $slower
            incr changed
            break
          }
        }
      }
    }
    if {!$changed} {
      break
    }
    incr swapped $changed
    set means [lmap leaf $leaves {mean_arrival [lindex $leaf 2]}]
    puts [format "clock: Vt round %d, %d buffers to RVT, leaves now %.1f to %.1f ps against %.1f ps" $round \
      $changed [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
  }
  return $swapped
}

# Delay every branch of the top's tree but the partitions' trunk by one buffer at the root, once. Return 0
# when it is there already.
proc delay_top_root {} {
  set block [ord::get_db_block]
  if {[$block findInst clock_top_delay] ne "NULL"} {
    puts "clock: the top's tree is delayed at its root already"
    return 0
  }
  set root_net [[[clock_mux] findITerm Y] getNet]
  set trunk_input [[$block findInst clock_trunk] findITerm A]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal] && $iterm ne $trunk_input} {
      lappend loads $iterm
    }
  }
  lassign [[clock_mux] getLocation] x y
  set delayed_net [add_buffer clock_top_delay BUFx16f_ASAP7_75t_L $root_net $x $y]
  foreach iterm $loads {
    $iterm connect $delayed_net
  }
  puts "clock: the top's tree delayed at its root, [llength $loads] branches behind clock_top_delay"
  return 1
}

# ---------------------------------------------------------------------------------------------------------
# Skew trim by Vt swaps on the routed tree, after the last routing
#
# The flat clock report measures each clock family over both levels, latest late arrival less earliest early
# one. At SS its arrivals came out at 1.076 and 0.923 times the nominal ones, so the insertion itself costs
# about 65 ps of the 100 ps limit and every sink of both levels must sit within about 33 ps nominal. The
# trim estimates that figure from this session's arrivals: the top's sinks from their own derated arrivals,
# and each partition's registers from the derated arrivals at its clk_core pin and the band of its registers
# behind that pin, which a flat session of the filled top with the partition's netlist and extraction
# measured (scripts/top_partition_band.tcl).
proc trim_read_band {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set ::trim_partition_band {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(clk_core|clk_h|clk_q) \{(-?[\d.]+) (-?[\d.]+)\}$} $line -> family low high]} {
      error "$file: unreadable line '$line'"
    }
    dict set ::trim_partition_band $family [list $low $high]
  }
  foreach family {clk_core clk_h clk_q} {
    if {![dict exists $::trim_partition_band $family]} {
      error "$file gives no band for $family"
    }
  }
  puts "clock trim: partition band $::trim_partition_band"
}

# The derated early and late rising arrivals (ps) of a pin by clock family, from each clock's edge
proc trim_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      if {$clock ni {clk_core clk_h clk_q}} {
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

# Walk the tree from the scan mux: each buffer and clock gate a node with its parent, and each register,
# SRAM or partition clock pin a sink of the node that drives it
proc trim_walk {net node} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set output ""
    if {[string match BUF* $name]} {
      set output Y
    } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output GCLK
    }
    if {$output ne ""} {
      set next [[$inst findITerm $output] getNet]
      if {$next eq "NULL"} {
        continue
      }
      set child [$inst getName]
      dict set ::trim_parent $child $node
      dict lappend ::trim_children $node $child
      dict set ::trim_inst $child $inst
      trim_walk $next $child
    } elseif {$name eq "trc_channel" && [[$iterm getMTerm] getName] eq "clk_core"} {
      dict set ::trim_sink_kind [$inst getName]/clk_core partition
      dict lappend ::trim_sinks $node [$inst getName]/clk_core
    } elseif {[is_clock_sink $iterm]} {
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      dict set ::trim_sink_kind $pin_name [expr {[$master isBlock] ? "sram" : "register"}]
      dict lappend ::trim_sinks $node $pin_name
    }
  }
}

# the sinks below a node, its own and its children's
proc trim_sinks_below {node} {
  if {[dict exists $::trim_below $node]} {
    return [dict get $::trim_below $node]
  }
  set sinks [expr {[dict exists $::trim_sinks $node] ? [dict get $::trim_sinks $node] : {}}]
  if {[dict exists $::trim_children $node]} {
    foreach child [dict get $::trim_children $node] {
      lappend sinks {*}[trim_sinks_below $child]
    }
  }
  dict set ::trim_below $node $sinks
  return $sinks
}

# Refresh the estimated arrivals {family {early late}} of a list of sinks
proc trim_update {sinks} {
  sta::find_timing
  foreach sink $sinks {
    set found [trim_arrivals [get_pins $sink]]
    set estimate {}
    if {[dict get $::trim_sink_kind $sink] eq "partition"} {
      if {![dict exists $found {clk_core min}] || ![dict exists $found {clk_core max}]} {
        error "no clk_core arrival at $sink"
      }
      dict for {family band} $::trim_partition_band {
        lassign $band low high
        dict set estimate $family [list [expr {[dict get $found {clk_core min}] + $low}] \
          [expr {[dict get $found {clk_core max}] + $high}]]
      }
    } else {
      foreach clock {clk_core clk_h clk_q} {
        if {[dict exists $found [list $clock min]] && [dict exists $found [list $clock max]]} {
          dict set estimate $clock [list [dict get $found [list $clock min]] [dict get $found [list $clock max]]]
        }
      }
    }
    dict set ::trim_arrival $sink $estimate
  }
}

# The estimated skew of each family {family {skew earliest latest}}, and the worst
proc trim_skews {} {
  set result {}
  dict for {sink estimate} $::trim_arrival {
    dict for {family times} $estimate {
      lassign $times early late
      if {![dict exists $result $family]} {
        dict set result $family [list 0.0 $early $sink $late $sink]
        continue
      }
      lassign [dict get $result $family] -> first first_sink last last_sink
      if {$early < $first} {
        set first $early
        set first_sink $sink
      }
      if {$late > $last} {
        set last $late
        set last_sink $sink
      }
      dict set result $family [list [expr {$last - $first}] $first $first_sink $last $last_sink]
    }
  }
  return $result
}

proc trim_worst {skews} {
  set worst 0.0
  dict for {family figures} $skews {
    set worst [expr {max($worst, [lindex $figures 0])}]
  }
  return $worst
}

# The node's next faster (speed 1) or slower (speed 0) Vt twin among the flavours that the session read, RVT,
# LVT and SLVT from slow to fast, or "" for a cell without one
proc trim_twin {node speed} {
  set name [[[dict get $::trim_inst $node] getMaster] getName]
  if {![string match BUF* $name] || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem tag]} {
    return ""
  }
  set order [lmap flavour {R L SL} {expr {$flavour in $::vt_tags ? $flavour : [continue]}}]
  set index [expr {[lsearch -exact $order $tag] + ($speed ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# the nodes above a sink, nearest first
proc trim_ancestors {sink} {
  set node [dict get $::trim_sink_node $sink]
  set chain {}
  while {$node ne "root"} {
    lappend chain $node
    set node [dict get $::trim_parent $node]
  }
  return $chain
}

# Whether a node may swap: not above an SRAM (the SRAMs' data inputs hold least at FF, and their
# registers would move with them only in part), not above a register of the constraints' mean-arrival
# references, which would move every port budget in this session and not at sign-off, and, to speed it up,
# not above a bank's holding registers, which launch the SRAMs' data inputs with 4 ps of hold at FF
proc trim_movable {node speed} {
  foreach sink [trim_sinks_below $node] {
    set kind [dict get $::trim_sink_kind $sink]
    if {$kind eq "sram" || [dict exists $::trim_reference $sink]} {
      return 0
    }
    if {$speed && [string match gen_bank*/gen_hold* $sink]} {
      return 0
    }
  }
  return 1
}

# Trim the worst family's skew toward a goal (ps, estimated) by Vt swaps, one a round: try each swap above
# its earliest sink (LVT to RVT) and its latest (RVT to LVT), keep the one that lowers the worst family's
# skew most without lowering the setup slack below the floor (ps), and stop when none helps. The footprint
# stays, so the routing stands.
proc trim_skew_vt {goal setup_floor {rounds 80}} {
  set ::trim_parent {}
  set ::trim_children {}
  set ::trim_inst {}
  set ::trim_sinks {}
  set ::trim_sink_kind {}
  set ::trim_below {}
  set ::trim_arrival {}
  set ::trim_reference {}
  foreach key [array names ::clock_arrival::chosen] {
    dict set ::trim_reference [lindex [split $key ,] 1] 1
  }
  trim_walk [[[clock_mux] findITerm Y] getNet] root
  set ::trim_sink_node {}
  set ::trim_by_sta_name {}
  dict for {node sinks} $::trim_sinks {
    foreach sink $sinks {
      dict set ::trim_sink_node $sink $node
      dict set ::trim_by_sta_name [get_full_name [get_pins $sink]] $sink
    }
  }
  sta::find_timing
  trim_update [dict keys $::trim_sink_kind]
  set skews [trim_skews]
  set worst [trim_worst $skews]
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set floor [expr {min($setup, $setup_floor)}]
  puts [format "clock trim: %d nodes, %d sinks, estimated skew %s, setup %.1f ps, floor %.1f ps" \
    [dict size $::trim_parent] [dict size $::trim_sink_kind] [trim_format $skews] $setup $floor]
  set tried {}
  set swaps 0
  for {set round 1} {$round <= $rounds && $worst > $goal} {incr round} {
    # the worst family's earliest and latest sinks, and the swaps above them
    set family ""
    dict for {name figures} $skews {
      if {[lindex $figures 0] == $worst} {
        set family $name
      }
    }
    lassign [dict get $skews $family] -> -> first_sink -> last_sink
    set candidates {}
    foreach {sink speed} [list $first_sink 0 $last_sink 1] {
      foreach node [trim_ancestors $sink] {
        set twin [trim_twin $node $speed]
        if {$twin eq "" || ([dict exists $tried $node] && [dict get $tried $node] != $speed)
            || ![trim_movable $node $speed]} {
          continue
        }
        lappend candidates $node $twin $speed
      }
    }
    set best ""
    set best_worst $worst
    foreach {node twin speed} $candidates {
      set inst [dict get $::trim_inst $node]
      set was [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $twin]
      set parent [dict get $::trim_parent $node]
      set affected [trim_sinks_below $parent]
      set saved {}
      foreach sink $affected {
        dict set saved $sink [dict get $::trim_arrival $sink]
      }
      trim_update $affected
      set new_skews [trim_skews]
      set new_worst [trim_worst $new_skews]
      set new_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
      if {$new_worst < $best_worst - 0.2 && $new_setup >= $floor} {
        set best [list $node $twin $was $speed]
        set best_worst $new_worst
      }
      $inst swapMaster [[ord::get_db] findMaster $was]
      set ::trim_arrival [dict merge $::trim_arrival $saved]
    }
    if {$best eq ""} {
      puts "clock trim: round $round, no swap above $first_sink or $last_sink lowers $family"
      break
    }
    lassign $best node twin was speed
    set inst [dict get $::trim_inst $node]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    dict set tried $node $speed
    trim_update [trim_sinks_below [dict get $::trim_parent $node]]
    set skews [trim_skews]
    set worst [trim_worst $skews]
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    incr swaps
    puts [format "clock trim: round %d, %s %s to %s (%d sinks), estimated skew %s, setup %.1f ps" $round $node \
      $was $twin [llength [trim_sinks_below $node]] [trim_format $skews] $setup]
  }
  return $swaps
}

proc trim_format {skews} {
  set parts {}
  dict for {family figures} $skews {
    lappend parts [format "%s %.1f" $family [lindex $figures 0]]
  }
  return [join $parts ", "]
}

# Raise the setup slack toward a target (ps) by speeding the clock of the worst path's launching register,
# one Vt step a round, as long as the estimated skew stays within the limit (ps). The output ports of the
# evaluation port take their budget from the mean arrival, which moves with the partitions once the trim has
# brought them to the top's registers, so their launching registers are the case.
proc trim_setup_vt {skew_limit target {rounds 24}} {
  set skews [trim_skews]
  set worst [trim_worst $skews]
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set swaps 0
  for {set round 1} {$round <= $rounds && $setup < $target} {incr round} {
    set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set start_pin [get_property $path_end startpoint]
    set start [get_full_name $start_pin]
    if {![$start_pin is_top_level_port]} {
      set start [get_full_name [$start_pin instance]]/CLK
    }
    if {![dict exists $::trim_by_sta_name $start]} {
      puts "clock trim: the worst setup path starts at $start, not at a register of the tree"
      break
    }
    set start [dict get $::trim_by_sta_name $start]
    set best ""
    set best_setup $setup
    foreach node [trim_ancestors $start] {
      set twin [trim_twin $node 1]
      if {$twin eq "" || ![trim_movable $node 1]} {
        continue
      }
      set inst [dict get $::trim_inst $node]
      set was [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $twin]
      set affected [trim_sinks_below [dict get $::trim_parent $node]]
      set saved {}
      foreach sink $affected {
        dict set saved $sink [dict get $::trim_arrival $sink]
      }
      trim_update $affected
      set new_worst [trim_worst [trim_skews]]
      set new_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
      if {$new_setup > $best_setup + 0.2 && $new_worst <= max($worst, $skew_limit)} {
        set best [list $node $twin $was]
        set best_setup $new_setup
      }
      $inst swapMaster [[ord::get_db] findMaster $was]
      set ::trim_arrival [dict merge $::trim_arrival $saved]
    }
    if {$best eq ""} {
      puts "clock trim: round $round, no swap above $start raises the setup slack"
      break
    }
    lassign $best node twin was
    [dict get $::trim_inst $node] swapMaster [[ord::get_db] findMaster $twin]
    trim_update [trim_sinks_below [dict get $::trim_parent $node]]
    set skews [trim_skews]
    set worst [trim_worst $skews]
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    incr swaps
    puts [format "clock trim: setup round %d, %s %s to %s (%d sinks) for %s, setup %.1f ps, estimated skew %s" \
      $round $node $was $twin [llength [trim_sinks_below $node]] $start $setup [trim_format $skews]]
  }
  return $swaps
}
