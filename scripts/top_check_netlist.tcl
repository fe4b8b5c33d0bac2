# trc_top netlist check

# read the database that the environment names
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(TOP_BUILD)/final.odb"}]
if {![file exists $check_db]} {
  puts "FAIL $check_db is missing"
  exit 1
}
read_db $check_db
puts "checking the netlist of $check_db"
set block [ord::get_db_block]
set failed 0

# Every port sits on the net of its own name. write_verilog joins a port to the net that bears its
# name, so a port on another net while an inner net has its name gives a loop or a second driver.
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  incr ports
  if {[$net getName] ne [$bterm getName]} {
    set inner [$block findNet [$bterm getName]]
    puts [format "FAIL port %s sits on net %s%s" [$bterm getName] [$net getName] \
      [expr {$inner eq "NULL" ? "" : ", and an inner net has its name"}]]
    incr failed
  }
}
puts "$ports connected ports checked for their net's name"

# No cell shares a name with a net, which Verilog does not allow
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [$net getName] 1
}
set clashes 0
foreach inst [$block getInsts] {
  if {[dict exists $nets [$inst getName]]} {
    puts "FAIL cell [$inst getName] has the name of a net"
    incr clashes
  }
}
incr failed $clashes
puts "[dict size $nets] net names checked against the cells' names"

# Every logic cell drives something, so that no dead tie or buffer is left. Spare cells, whose outputs are
# open by design, are counted apart; the floorplan check holds their ties and mix.
source [file join [file dirname [info script]] .. flow trc_top_spare_plan.tcl]
set cells 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spares
    continue
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set outputs 0
  set read 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      incr read
    }
  }
  incr cells
  if {$outputs && !$read} {
    puts "FAIL [$inst getName] ([$master getName]) drives nothing"
    incr failed
  }
}
puts "$cells logic cells checked for a load, $spares spare cells apart"

if {$failed} {
  puts "netlist check: $failed failed"
  exit 1
}
puts "netlist check: all passed"
