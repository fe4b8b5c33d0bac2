# Check that no clock net between clock buffers is routed on M2 or M3 by its global route guides
#
# The clock rule of both levels routes the clock tree's inner nets (clock nets whose every load is a buffer) on
# M4 to M7, and leaves M2 and M3 to the leaves' register pins. A guide on M2 or M3 that spans more than one
# global route cell is travel on a layer that the rule does not give, where a one-cell guide is a pin's access.
#
# Sourced: defines clock_layer_faults, which returns the inner clock nets with such travel, each with its
# length in um, and fails when the database holds no inner clock net or an inner clock net without guides.
# With CLOCK_LAYERS_DB naming a database, it reads that database, prints the faults and exits with 1 on any of them.

proc clock_layer_inner_nets {block} {
  set inner {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set buffers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffers 0
        break
      }
    }
    if {$loads > 0 && $buffers} {
      lappend inner $net
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $inner]
}

proc clock_layer_travel {net} {
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    error "clock layers: inner clock net [$net getName] has no global route guides"
  }
  set travel 0.0
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach guide $guides {
    if {[[$guide getLayer] getName] ni {M2 M3}} continue
    set box [$guide getBox]
    set long [expr {max([$box dx], [$box dy])}]
    set short [expr {min([$box dx], [$box dy])}]
    if {$long > $short} {
      set travel [expr {$travel + double($long - $short) / $units}]
    }
  }
  return $travel
}

proc clock_layer_faults {} {
  set block [ord::get_db_block]
  set inner [clock_layer_inner_nets $block]
  if {[llength $inner] == 0} {
    error "clock layers: no clock net whose loads are all buffers in [$block getName]"
  }
  set faults {}
  foreach net $inner {
    set travel [clock_layer_travel $net]
    if {$travel > 0} {
      lappend faults [list [$net getName] [format %.1f $travel]]
    }
  }
  set ::clock_layer_inner_count [llength $inner]
  return $faults
}

if {[info exists ::env(CLOCK_LAYERS_DB)]} {
  read_db $::env(CLOCK_LAYERS_DB)
  set faults [clock_layer_faults]
  foreach fault $faults {
    puts "clock layers: [lindex $fault 0] travels [lindex $fault 1] um on M2/M3"
  }
  if {[llength $faults]} {
    puts "clock layers: FAIL, [llength $faults] of $::clock_layer_inner_count inner clock nets travel on M2/M3"
    exit 1
  }
  puts "clock layers: PASS, none of $::clock_layer_inner_count inner clock nets travels on M2/M3"
}
