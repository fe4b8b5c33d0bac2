# trc_channel parasitics of the routed database, for the hold ECO

source [file join [file dirname [info script]] trc_channel_setup.tcl]

read_stage $build_dir/8_1_detail_route.odb

# Extract with the platform's rules in a session of its own, because extraction drops the router's patches
# from the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_1_detail_route.spef
