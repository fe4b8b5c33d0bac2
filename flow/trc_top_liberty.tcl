# trc_top timing model of one corner, for the chip

# One corner a session, because with several loaded every view gets the slow clock-to-output
if {![info exists ::env(TOP_VIEW_CORNER)] || $::env(TOP_VIEW_CORNER) ni {SS TT FF}} {
  error "set TOP_VIEW_CORNER to SS, TT or FF"
}
set lib_corner $::env(TOP_VIEW_CORNER)
# the clock trim's SLVT buffers need their Liberty; reading it before the trim changes no figure
set vt_tags {L R SL}
source [file join [file dirname [info script]] trc_top_setup.tcl]
read_db $top_build/final.odb
read_spef $top_build/final.spef
file mkdir $top_build/views

# Take the functional constraints without the clock pin's driving cell, which write_timing_model would add
# to every arc, since the chip drives clk_core with its own tree.
set stream [open $::env(TOP_SDC)]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set lines [split $text "\n"]
set clock_drive {^set_driving_cell (.*) \[get_ports \{clk_core scan_clk\}\]$}
if {[llength [lsearch -all -regexp $lines $clock_drive]] != 1} {
  error "no single driving cell on clk_core and scan_clk in $::env(TOP_SDC)"
}
set lines [lmap line $lines {regsub $clock_drive $line {set_driving_cell \1 [get_ports scan_clk]}}]

# Leave clk_h and clk_q undeclared, so that the registers behind the divider's gates are timed from clk_core
# through the gates. write_timing_model gives no arc to a port whose register a generated clock drives. The
# arcs of the register and stream ports are therefore read against one clk_core cycle, which is stricter
# than their own clocks' cycles; the chip times those ports with the hand-off SDC.
set generated [lsearch -all -regexp $lines {^create_generated_clock }]
if {[llength $generated] != 2} {
  error "expected the two generated clocks clk_h and clk_q in $::env(TOP_SDC), found [llength $generated]"
}
set lines [lsearch -all -inline -not -regexp $lines {^create_generated_clock }]
set lines [lmap line $lines {regsub -all {at_mean_arrival clk_[hq]} $line {at_mean_arrival clk_core}}]
set left [lsearch -all -inline -regexp [lsearch -all -inline -not -regexp $lines {^\s*#}] {clk_[hq]\M}]
if {[llength $left]} {
  error "a constraint still names clk_h or clk_q: $left"
}
set views_sdc $top_build/views/trc_top_views_$lib_corner.sdc
set stream [open $views_sdc w]
puts $stream "# trc_top functional constraints for the views, written by flow/trc_top_liberty.tcl"
puts $stream [join $lines "\n"]
close $stream

# time with the tree built and write the model
set ::clock_tree_built 1
read_sdc $views_sdc
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name trc_top_$lib_corner -cell_name trc_top $top_build/views/trc_top_$lib_corner.lib
