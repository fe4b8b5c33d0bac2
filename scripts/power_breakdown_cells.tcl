# Cell list of a final database

foreach name {CHECK_DB CELL_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power_breakdown_cells: FAIL, set $name"
    exit 1
  }
}
if {![file exists $::env(CHECK_DB)]} {
  puts "power_breakdown_cells: FAIL, $::env(CHECK_DB) is missing"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "power_breakdown_cells: reading [$block getName] from $::env(CHECK_DB)"

# Names lose their escapes, as in the sign-off power table, so that the two match
proc plain {name} {
  string map {\\ {}} $name
}

set out [open $::env(CELL_LIST) w]
puts $out "# cell list of [$block getName], written by scripts/power_breakdown_cells.tcl from $::env(CHECK_DB)"
puts $out "block\t[$block getName]\t$dbu"

# write the masters
set used {}
foreach instance [$block getInsts] {
  dict set used [$instance getMaster] 1
}
foreach master [dict keys $used] {
  set line [list master [$master getName] [$master getType] [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend line "[$mterm getName]=[$mterm getIoType]"
  }
  puts $out [join $line \t]
}

# write ports and clock nets
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out [join [list port [plain [$bterm getName]] [$bterm getIoType] [plain [$net getName]]] \t]
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $out [join [list net [plain [$net getName]] CLOCK] \t]
  }
}

# write the instances
set count 0
foreach instance [$block getInsts] {
  set line [list instance [plain [$instance getName]] [[$instance getMaster] getName] [$instance getPlacementStatus]]
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend line "[[$iterm getMTerm] getName]=[plain [$net getName]]"
  }
  puts $out [join $line \t]
  incr count
}
close $out
puts "power_breakdown_cells: $count instances written to $::env(CELL_LIST)"
