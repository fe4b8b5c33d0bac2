# trc_channel placement report

source [file join [file dirname [info script]] trc_channel_setup.tcl]

set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "$build_dir/5_5_detail_place.odb"}]
read_stage $stage_db

# time the functional mode as sign-off does, at the slow corner with placement wires
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

set report [open $report_dir/[file rootname [file tail $stage_db]]_timing.rpt w]
proc say {line} {
  upvar report report
  puts $line
  puts $report $line
}
say "# trc_channel timing of [file tail $stage_db], SS 0.63 V 100 C, functional mode, ideal clocks"

# worst and total negative setup slack for each capture clock
foreach clock {clk_core clk_h clk_q} {
  set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] : "none"}]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [$path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  say [format "setup %-8s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %5d of %5d" $clock \
    [expr {$worst eq "none" ? 0 : [sta::time_sta_ui $worst]}] [sta::time_sta_ui $total] $failing [llength $paths]]
}
say "setup worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold worst (ideal clocks) [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# area, utilization and threshold-voltage share
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set tap_area 0.0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr vt_count($vt)
  }
}
say [format "cells %d (taps excluded), cell area %.1f um2, core %.1f um2, utilization %.1f%% (%.1f%% with taps)" \
  $cells $cell_area $core_area [expr {100 * $cell_area / $core_area}] [expr {100 * ($cell_area + $tap_area) / $core_area}]]
say [format "threshold voltage: LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%)" \
  $vt_count(L) [expr {100.0 * $vt_count(L) / $cells}] $vt_count(R) [expr {100.0 * $vt_count(R) / $cells}] \
  $vt_count(SL) [expr {100.0 * $vt_count(SL) / $cells}]]

# worst paths of each clock
close $report
foreach clock {clk_core clk_h clk_q} {
  report_checks -path_delay max -path_group $clock -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 >> $report_dir/[file rootname [file tail $stage_db]]_timing.rpt
}
check_setup -verbose >> $report_dir/[file rootname [file tail $stage_db]]_timing.rpt
