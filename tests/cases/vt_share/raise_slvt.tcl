# Database with too many SLVT cells

# Swap the smallest logic cells to their SLVT twins until they are 40% of the cells, so that the share by
# count breaks the limit while the share by area stays under it. The Vt share check must fail on the result.
set check_db $::env(CHECK_DB)
set bad_db $::env(BAD_DB)
read_db $check_db
set block [ord::get_db_block]
set db [ord::get_db]
puts "raise_slvt: reading $check_db"

# list the logic cells by area
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
    continue
  }
  lappend cells [list [expr {[$master getWidth] * [$master getHeight]}] [$inst getName] $name]
}
set cells [lsort -integer -index 0 [lsort -index 1 $cells]]
set wanted [expr {int(ceil(0.40 * [llength $cells]))}]

# swap until the count share is reached
set slvt 0
foreach cell $cells {
  if {[regexp {_SL$} [lindex $cell 2]]} {
    incr slvt
  }
}
foreach cell $cells {
  if {$slvt >= $wanted} {
    break
  }
  lassign $cell size inst_name master_name
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base flavour]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {[$inst isDoNotTouch]} {
    continue
  }
  $inst swapMaster $twin
  incr slvt
}
if {$slvt < $wanted} {
  puts "raise_slvt: FAIL, only $slvt of $wanted cells could be made SLVT"
  exit 1
}
puts "raise_slvt: $slvt of [llength $cells] logic cells are SLVT"
write_db $bad_db
