# Vt share and utilization of a routed database

set check_db $::env(CHECK_DB)
set slvt_limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]

if {![file exists $check_db]} {
  puts "vt_share: FAIL, $check_db is missing"
  exit 1
}
read_db $check_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "vt_share: reading $check_db"

# sum the area of logic cells by flavour, leaving out fillers and taps
set area [dict create L 0.0 R 0.0 SL 0.0]
set counts [dict create L 0 R 0 SL 0]
set core_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    continue
  }
  if {[string match FILLER* $name] || [string match TAPCELL* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    puts "vt_share: FAIL, no flavour in the cell name $name"
    exit 1
  }
  dict set area $flavour [expr {[dict get $area $flavour] + $cell_area}]
  dict incr counts $flavour
  set core_cells [expr {$core_cells + $cell_area}]
}
if {$core_cells == 0.0} {
  puts "vt_share: FAIL, no logic cells"
  exit 1
}

# Report each flavour's share of the logic cells, by count and by area
set cell_count [tcl::mathop::+ {*}[dict values $counts]]
foreach flavour {L R SL} {
  puts [format "vt_share: %-4s %6d cells (%5.1f%%) %10.1f um2 (%5.1f%%)" ${flavour}VT [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $cell_count}] \
    [dict get $area $flavour] [expr {100.0 * [dict get $area $flavour] / $core_cells}]]
}

# Utilization: logic cell area over the row area left after the macros and their halos are cut out
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "vt_share: utilization %.1f%% (%.1f um2 of cells in %.1f um2 of rows)" \
  [expr {100.0 * $core_cells / $row_area}] $core_cells $row_area]

# Judge the SLVT share of the logic cells by count, which the requirements limit, and by area as well
set slvt_count_pct [expr {100.0 * [dict get $counts SL] / $cell_count}]
set slvt_area_pct [expr {100.0 * [dict get $area SL] / $core_cells}]
set failed 0
if {$slvt_count_pct > $slvt_limit_pct} {
  puts [format "vt_share: FAIL, SLVT %.1f%% of the logic cells is above %.1f%%" $slvt_count_pct $slvt_limit_pct]
  set failed 1
}
if {$slvt_area_pct > $slvt_limit_pct} {
  puts [format "vt_share: FAIL, SLVT %.1f%% of the cell area is above %.1f%%" $slvt_area_pct $slvt_limit_pct]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "vt_share: PASS, SLVT %.1f%% of the logic cells and %.1f%% of their area, each at most %.1f%%" \
  $slvt_count_pct $slvt_area_pct $slvt_limit_pct]
