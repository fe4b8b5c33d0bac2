# trc_channel detailed placement

source [file join [file dirname [info script]] trc_channel_setup.tcl]

read_stage $build_dir/5_4_spares.odb
constrain_stage

# legalize, then flip cells to shorten wires
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/5_5_detail_place.odb
