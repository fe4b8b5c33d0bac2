# trc_top parasitics of the routed database

if {[info exists ::env(TOP_PARASITICS_CORNER)]} {
  set lib_corner $::env(TOP_PARASITICS_CORNER)
}
# the clock trim's SLVT buffers need their Liberty; reading it before the trim changes no figure
set vt_tags {L R SL}
source [file join [file dirname [info script]] trc_top_setup.tcl]

# Read the final database, or the stage that TOP_PARASITICS_STAGE names
set stage [expr {[info exists ::env(TOP_PARASITICS_STAGE)] ? $::env(TOP_PARASITICS_STAGE) : "final"}]
read_db $top_build/$stage.odb

# Extract with the platform's rules. The kit has one set of rules, so the same SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_build/$stage.spef

# Time the stage on its own extraction at the session's corner, which is what sign-off reads
if {[info exists ::env(TOP_PARASITICS_REPORT)]} {
  read_spef $top_build/$stage.spef
  set ::clock_tree_built 1
  source [file join [file dirname [info script]] trc_top_constrain.tcl]
  puts "parasitics: $stage at $lib_corner on its own extraction"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
