# Write a level's pin order from the placed pins of its database: each edge in turn, south and north from west to
# east, west and east from south to north, with the pin's layer and its position along the edge in um.
# DB names the database, PIN_ORDER the file to write. A pin that is not on an edge, or a port without a placed
# pin, stops the script.

foreach name {DB PIN_ORDER} {
  if {![info exists ::env($name)]} {
    error "set $name"
  }
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set rows {}
set counts [dict create south 0 north 0 west 0 east 0]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "port [$bterm getName] has [llength $pins] pins"
  }
  set pin [lindex $pins 0]
  if {[$pin getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no placed pin"
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    set position $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set position $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set position $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position $y
  } else {
    error "port [$bterm getName] is not on an edge of the die"
  }
  dict incr counts $edge
  lappend rows [list [lsearch -exact {south north west east} $edge] $position $edge [$bterm getName] $layer]
}
if {![llength $rows]} {
  error "no signal ports in $::env(DB)"
}

set stream [open $::env(PIN_ORDER) w]
puts $stream "# Pin order of [$block getName], written by scripts/pin_order.tcl from the placed pins of [file tail $::env(DB)]"
puts $stream [format "# die %.3f x %.3f um; south and north edges from west to east, west and east edges from south to north" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $stream "# edge pin layer position_um"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row -> position edge name layer
  puts $stream [format "%s %s %s %.3f" $edge $name $layer [expr {double($position) / $dbu}]]
}
close $stream
puts [format "pin order: %d south, %d north, %d west, %d east pins of %s in %s" [dict get $counts south] \
  [dict get $counts north] [dict get $counts west] [dict get $counts east] [$block getName] $::env(PIN_ORDER)]
