# trc_top parasitics of the routed database

source [file join [file dirname [info script]] trc_top_setup.tcl]

# Read the final database, or the stage that TOP_PARASITICS_STAGE names
set stage [expr {[info exists ::env(TOP_PARASITICS_STAGE)] ? $::env(TOP_PARASITICS_STAGE) : "final"}]
read_db $top_build/$stage.odb

# Extract with the platform's rules. The kit has one set of rules, so the same SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_build/$stage.spef
