# trc_channel timing model of one corner

# One corner a session, because with several loaded every view gets the slow clock-to-output
if {![info exists ::env(CHANNEL_CORNER)] || $::env(CHANNEL_CORNER) ni {SS TT FF}} {
  error "set CHANNEL_CORNER to SS, TT or FF"
}
set lib_corner $::env(CHANNEL_CORNER)
source [file join [file dirname [info script]] trc_channel_setup.tcl]

read_stage $build_dir/9_final.odb
read_spef $views_dir/trc_channel.spef

# Drop the clock pin's driving cell from the constraints. write_timing_model would add its delay to every arc,
# and the top drives the pin with its own tree.
set stream [open $func_sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set lines [split $text "\n"]
set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell .*\[get_ports clk_core\]}]
if {[llength $kept] != [llength $lines] - 1} {
  error "no single driving cell on clk_core in $func_sdc"
}

# Leave clk_h and clk_q undeclared, so that the registers behind the divider gates are timed from clk_core
# through the gates. write_timing_model gives no arc to a port whose register a generated clock drives, and
# the top would then leave the control, descriptor and divided scan ports untimed. The top's check is one
# clk_core cycle on these ports, which is stricter than the divided cycle.
set generated [lsearch -all -regexp $kept {^create_generated_clock }]
if {[llength $generated] != 2} {
  error "expected the two generated clocks clk_h and clk_q in $func_sdc, found [llength $generated]"
}
set kept [lsearch -all -inline -not -regexp $kept {^create_generated_clock }]
set kept [lmap line $kept {regsub -all {at_mean_arrival clk_[hq]} $line {at_mean_arrival clk_core}}]
set left [lsearch -all -inline -regexp [lsearch -all -inline -not -regexp $kept {^\s*#}] {clk_[hq]\M}]
if {[llength $left]} {
  error "a constraint still names clk_h or clk_q: $left"
}
set views_sdc $views_dir/trc_channel_views.sdc
set stream [open $views_sdc w]
puts $stream "# trc_channel functional constraints for the views, written by flow/trc_channel_liberty.tcl"
puts $stream [join $kept "\n"]
close $stream

# time with the tree built and write the model
set ::clock_tree_built 1
read_sdc $views_sdc
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name trc_channel_$lib_corner -cell_name trc_channel $views_dir/trc_channel_$lib_corner.lib
